// Candidate queue

module vs_candidate_queue
  import vs_pkg::*;
#(
  parameter int LANES = 1
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Candidates from the lanes
  input  logic [LANES-1:0]        candidate_valid,
  input  logic [LANES-1:0][63:0]  candidate,
  output logic [LANES-1:0]        written,
  output logic [LANES-1:0]        lost,

  // Merger
  input  logic                    merger_read,
  output logic [63:0]             merger_candidate,
  output logic                    merger_candidate_valid
);

  logic [8:0]             write_pointer;
  logic [8:0]             read_base;
  logic [8:0]             read_pointer;
  logic [9:0]             occupancy_base;
  logic [9:0]             occupancy_filled;
  logic                   filled_nonzero;
  logic                   filled_above_one;
  logic                   filled_full;
  logic                   filled_nearly_full;
  logic                   full;
  logic                   nearly_full;
  logic [1:0]             taken;
  logic [LANES-1:0][8:0]  entry;

  logic [1:0]             incoming_valid;
  logic [1:0][7:0]        incoming_address;
  logic [1:0][63:0]       incoming_data;
  logic [1:0]             buffer_full;
  logic [1:0][63:0]       read_data;

  logic [1:0]             readable;
  logic [1:0]             readable_after_pop;
  logic [1:0]             readable_after_hold;
  logic [1:0]             bank_read;
  logic                   grant;
  logic                   read_valid;
  logic                   read_bank;
  logic                   output_clk;

  // The base registers take each grant one cycle late, from read_valid, so
  // that merger_read never enters an adder.
  assign read_pointer = read_base + 9'(read_valid);

  // Number the accepted candidates, lane 0 first. The room check uses
  // registered flags, so written and lost are early for the counters.
  always_comb begin
    taken = 2'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      entry[lane] = write_pointer + 9'(taken);
      written[lane] = candidate_valid[lane] & ~full & ~(nearly_full & (taken != 2'd0));
      lost[lane] = candidate_valid[lane] & ~written[lane];
      taken = taken + 2'(written[lane]);
    end
  end

  // Steer each candidate to the bank of its entry
  always_comb begin
    incoming_valid = 2'b00;
    incoming_address = '0;
    incoming_data = {candidate[0], candidate[0]};
    for (int lane = 0; lane < LANES; lane++) begin
      if (written[lane]) begin
        incoming_valid[entry[lane][0]] = 1'b1;
        incoming_address[entry[lane][0]] = entry[lane][8:1];
        incoming_data[entry[lane][0]] = candidate[lane];
      end
    end
  end

  // Grant from registered state only
  assign bank_read = {2{merger_read}} & readable;
  assign grant = |bank_read;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    vs_queue_bank u_bank (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .read             (bank_read[bank]),
      .read_address     (read_pointer[8:1]),
      .incoming_valid   (incoming_valid[bank]),
      .incoming_address (incoming_address[bank]),
      .incoming_data    (incoming_data[bank]),
      .buffer_full      (buffer_full[bank]),
      .read_data        (read_data[bank])
    );
  end

  // Count this cycle's writes, before this cycle's read
  assign occupancy_filled = occupancy_base - 10'(read_valid) + 10'(taken);

  // Compare the registered occupancy with constants instead of the sum, to
  // keep adders off the path through merger_read.
  always_comb begin
    case ({read_valid, taken})
      3'b100: begin
        filled_nonzero = occupancy_base > 10'd1;
        filled_above_one = occupancy_base > 10'd2;
        filled_full = 1'b0;
        filled_nearly_full = occupancy_base == 10'(QUEUE_ENTRIES);
      end
      3'b000, 3'b101: begin
        filled_nonzero = occupancy_base != 10'd0;
        filled_above_one = occupancy_base > 10'd1;
        filled_full = occupancy_base == 10'(QUEUE_ENTRIES);
        filled_nearly_full = occupancy_base == 10'(QUEUE_ENTRIES - 1);
      end
      3'b001, 3'b110: begin
        filled_nonzero = 1'b1;
        filled_above_one = occupancy_base != 10'd0;
        filled_full = occupancy_base == 10'(QUEUE_ENTRIES - 1);
        filled_nearly_full = occupancy_base == 10'(QUEUE_ENTRIES - 2);
      end
      default: begin
        filled_nonzero = 1'b1;
        filled_above_one = 1'b1;
        filled_full = occupancy_base == 10'(QUEUE_ENTRIES - 2);
        filled_nearly_full = occupancy_base == 10'(QUEUE_ENTRIES - 3);
      end
    endcase
  end

  // Prepare the next grant state for both outcomes of merger_read
  always_comb begin
    readable_after_pop = 2'b00;
    readable_after_hold = 2'b00;
    readable_after_pop[~read_pointer[0]] = filled_above_one & ~(incoming_valid[~read_pointer[0]] & buffer_full[~read_pointer[0]]);
    readable_after_hold[read_pointer[0]] = filled_nonzero & ~(incoming_valid[read_pointer[0]] & buffer_full[read_pointer[0]]);
  end

  // Update pointers, occupancy and the read pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 9'd0;
      read_base <= 9'd0;
      occupancy_base <= 10'd0;
      full <= 1'b0;
      nearly_full <= 1'b0;
      readable <= 2'b00;
      read_valid <= 1'b0;
      read_bank <= 1'b0;
      merger_candidate_valid <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 9'(taken);
      read_base <= read_pointer;
      occupancy_base <= occupancy_filled;
      full <= ~grant & filled_full;
      nearly_full <= grant ? filled_full : filled_nearly_full;
      readable <= grant ? readable_after_pop : readable_after_hold;
      read_valid <= grant;
      read_bank <= read_pointer[0];
      merger_candidate_valid <= read_valid;
    end
  end

  // Capture the read word at the macro outputs
  vs_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (read_valid),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    merger_candidate <= read_data[read_bank];
  end

endmodule
