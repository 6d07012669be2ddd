// Square root recurrence steps

module vs_lane_sqrt_step #(
  parameter int ROOT_WIDTH = 1,
  parameter int STEPS      = 3
) (
  input  logic [ROOT_WIDTH-1:0]       root_in,
  input  logic [ROOT_WIDTH:0]         remainder_in,
  input  logic [2*STEPS-1:0]          radicand,
  output logic [ROOT_WIDTH+STEPS-1:0] root_out,
  output logic [ROOT_WIDTH+STEPS:0]   remainder_out
);

  localparam int OUT_WIDTH = ROOT_WIDTH + STEPS;

  logic [OUT_WIDTH-1:0] root [STEPS+1];
  logic [OUT_WIDTH:0]   remainder [STEPS+1];

  assign root[0]      = OUT_WIDTH'(root_in);
  assign remainder[0] = (OUT_WIDTH + 1)'(remainder_in);

  for (genvar step = 0; step < STEPS; step++) begin : g_step
    localparam int WIDTH = ROOT_WIDTH + step;

    logic [WIDTH+2:0] shifted;
    logic [WIDTH+1:0] trial;
    logic [WIDTH+2:0] difference;
    logic             fits;

    // Bring down the next radicand pair
    assign shifted = {remainder[step][WIDTH:0], radicand[2*(STEPS-1-step) +: 2]};
    assign trial   = {root[step][WIDTH-1:0], 2'b01};

    // The remainder never exceeds twice the root. The top bit of the
    // difference is therefore its sign, and no wider subtractor is needed.
    assign difference = shifted - {1'b0, trial};
    assign fits       = !difference[WIDTH+2];

    // Restore on a negative difference
    assign root[step+1]      = OUT_WIDTH'({root[step][WIDTH-1:0], fits});
    assign remainder[step+1] = (OUT_WIDTH + 1)'(fits ? difference[WIDTH+1:0] : shifted[WIDTH+1:0]);
  end

  assign root_out      = root[STEPS];
  assign remainder_out = remainder[STEPS];

endmodule
