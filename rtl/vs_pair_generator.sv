// Pair generator

module vs_pair_generator
  import vs_pkg::*;
#(
  parameter int LANES = 1
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // Neutral lists
  input  logic [1:0]                           list_active,
  input  logic [1:0]                           list_closed,
  input  logic [1:0][4:0]                      list_count,
  input  logic [1:0][7:0]                      list_tag,
  input  logic [1:0]                           list_overflow,
  input  neutral_t [1:0][NEUTRAL_ENTRIES-1:0]  entries,
  output logic                                 done,
  output logic                                 done_list,

  // Pairs to the lanes
  output logic [LANES-1:0]                     pair_valid,
  output neutral_t [LANES-1:0]                 pair_a,
  output neutral_t [LANES-1:0]                 pair_b,
  output logic [LANES-1:0][3:0]                pair_index_a,
  output logic [LANES-1:0][3:0]                pair_index_b,
  output logic [7:0]                           pair_tag,
  output logic                                 pair_list,

  // Frame end token
  output logic                                 end_valid,
  output logic                                 end_list,
  output logic                                 end_overflow
);

  logic             gen_list;
  logic [4:0]       next_a;
  logic [3:0]       next_b;

  logic [4:0]       candidate_a [LANES+1];
  logic [3:0]       candidate_b [LANES+1];
  logic [LANES-1:0] eligible;
  logic [4:0]       after_a;
  logic [3:0]       after_b;
  logic             active;
  logic             closed;
  logic [4:0]       count;
  logic             last;

  logic [LANES-1:0]      issue_valid;
  logic [LANES-1:0][3:0] issue_a;
  logic [LANES-1:0][3:0] issue_b;
  logic                  issue_list;
  logic                  issue_end;

  assign active = list_active[gen_list];
  assign closed = list_closed[gen_list];
  assign count = list_count[gen_list];

  // Take up to one pair per lane in order
  always_comb begin
    candidate_a[0] = next_a;
    candidate_b[0] = next_b;
    after_a = next_a;
    after_b = next_b;
    for (int lane = 0; lane < LANES; lane++) begin
      if ({1'b0, candidate_b[lane]} + 5'd1 == candidate_a[lane]) begin
        candidate_a[lane+1] = candidate_a[lane] + 5'd1;
        candidate_b[lane+1] = 4'd0;
      end else begin
        candidate_a[lane+1] = candidate_a[lane];
        candidate_b[lane+1] = candidate_b[lane] + 4'd1;
      end
      eligible[lane] = active & (candidate_a[lane] < count);
      if (lane > 0) begin
        eligible[lane] = eligible[lane] & eligible[lane-1];
      end
      if (eligible[lane]) begin
        after_a = candidate_a[lane+1];
        after_b = candidate_b[lane+1];
      end
    end
  end

  // End the frame after its last pair
  assign last = active & closed & ~(after_a < count);
  assign done = last;
  assign done_list = gen_list;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gen_list <= 1'b0;
      next_a <= 5'd1;
      next_b <= 4'd0;
      issue_valid <= '0;
      issue_list <= 1'b0;
      issue_end <= 1'b0;
    end else begin
      if (last) begin
        gen_list <= ~gen_list;
        next_a <= 5'd1;
        next_b <= 4'd0;
      end else begin
        next_a <= after_a;
        next_b <= after_b;
      end
      issue_valid <= eligible;
      issue_list <= gen_list;
      issue_end <= last;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      issue_a[lane] <= candidate_a[lane][3:0];
      issue_b[lane] <= candidate_b[lane];
    end
  end

  // Register the outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= '0;
      pair_list <= 1'b0;
      end_valid <= 1'b0;
      end_list <= 1'b0;
      end_overflow <= 1'b0;
    end else begin
      pair_valid <= issue_valid;
      pair_list <= issue_list;
      end_valid <= issue_end;
      end_list <= issue_list;
      end_overflow <= list_overflow[issue_list];
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic       lane_clk;
    neutral_t   a0;
    neutral_t   a1;
    neutral_t   b0;
    neutral_t   b1;
    neutral_t   a_q;
    neutral_t   b_q;
    logic [3:0] index_a_q;
    logic [3:0] index_b_q;

    vs_clock_gate u_pair_gate (
      .clk       (clk),
      .enable    (issue_valid[lane]),
      .scan_en   (scan_en),
      .gated_clk (lane_clk)
    );

    // Select within each list before selecting the list. This keeps the
    // list bit, which has a large load, off the long select paths.
    assign a0 = entries[0][issue_a[lane]];
    assign a1 = entries[1][issue_a[lane]];
    assign b0 = entries[0][issue_b[lane]];
    assign b1 = entries[1][issue_b[lane]];

    always_ff @(posedge lane_clk) begin
      a_q <= issue_list ? a1 : a0;
      b_q <= issue_list ? b1 : b0;
      index_a_q <= issue_a[lane];
      index_b_q <= issue_b[lane];
    end

    assign pair_a[lane] = a_q;
    assign pair_b[lane] = b_q;
    assign pair_index_a[lane] = index_a_q;
    assign pair_index_b[lane] = index_b_q;
  end

  always_ff @(posedge clk) begin
    if (issue_valid[0]) begin
      pair_tag <= list_tag[issue_list];
    end
  end

endmodule
