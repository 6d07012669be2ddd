// Solver lane

module vs_solver_lane
  import vs_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // Pair in
  input  logic               pair_valid,
  input  neutral_t           pair_a,
  input  neutral_t           pair_b,
  input  logic [3:0]         pair_index_a,
  input  logic [3:0]         pair_index_b,
  input  logic [7:0]         pair_tag,
  input  logic               pair_list,
  input  lane_config_t [1:0] list_config,

  // Frame end token in
  input  logic               end_valid,
  input  logic               end_list,
  input  logic               end_overflow,

  // Candidate out
  output logic               candidate_valid,
  output logic [63:0]        candidate,
  output logic               candidate_list,

  // Frame end token out, after the last candidate of its frame
  output logic               end_out_valid,
  output logic               end_out_list,
  output logic               end_out_overflow
);

  localparam int STAGES = 9;

  logic [STAGES:1] stage_enable;
  logic [STAGES:1] stage_clk;

  // Gate each stage clock
  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_gate
    vs_clock_gate u_gate (
      .clk       (clk),
      .enable    (stage_enable[stage]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[stage])
    );
  end

  // Stage 1

  logic               stage1_valid;
  logic               stage1_end_valid;
  logic               stage1_end_list;
  logic               stage1_end_overflow;
  logic signed [11:0] stage1_dx;
  logic signed [11:0] stage1_dy;
  logic [27:0]        stage1_p;
  logic signed [25:0] stage1_sx;
  logic signed [25:0] stage1_sy;
  logic [3:0]         stage1_index_a;
  logic [3:0]         stage1_index_b;
  logic [7:0]         stage1_tag;
  logic               stage1_list;

  logic signed [11:0] delta_x;
  logic signed [11:0] delta_y;
  logic [27:0]        energy_product;
  logic signed [14:0] energy_a;
  logic signed [14:0] energy_b;
  logic signed [25:0] sum_x;
  logic signed [25:0] sum_y;

  // Subtract the positions
  assign delta_x = $signed(pair_a.x) - $signed(pair_b.x);
  assign delta_y = $signed(pair_a.y) - $signed(pair_b.y);

  // Multiply the energies
  assign energy_product = pair_a.energy * pair_b.energy;

  // Weight the positions by energy
  assign energy_a = $signed({1'b0, pair_a.energy});
  assign energy_b = $signed({1'b0, pair_b.energy});
  assign sum_x    = energy_a * $signed(pair_a.x) + energy_b * $signed(pair_b.x);
  assign sum_y    = energy_a * $signed(pair_a.y) + energy_b * $signed(pair_b.y);

  assign stage_enable[1] = pair_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid        <= 1'b0;
      stage1_end_valid    <= 1'b0;
      stage1_end_list     <= 1'b0;
      stage1_end_overflow <= 1'b0;
    end else begin
      stage1_valid        <= pair_valid;
      stage1_end_valid    <= end_valid;
      stage1_end_list     <= end_list;
      stage1_end_overflow <= end_overflow;
    end
  end

  always_ff @(posedge stage_clk[1]) begin
    stage1_dx      <= delta_x;
    stage1_dy      <= delta_y;
    stage1_p       <= energy_product;
    stage1_sx      <= sum_x;
    stage1_sy      <= sum_y;
    stage1_index_a <= pair_index_a;
    stage1_index_b <= pair_index_b;
    stage1_tag     <= pair_tag;
    stage1_list    <= pair_list;
  end

  // Stage 2

  logic               stage2_valid;
  logic               stage2_end_valid;
  logic               stage2_end_list;
  logic               stage2_end_overflow;
  logic [22:0]        stage2_d;
  logic [27:0]        stage2_p;
  logic [30:0]        stage2_sx_square;
  logic [30:0]        stage2_sy_square;
  logic [3:0]         stage2_index_a;
  logic [3:0]         stage2_index_b;
  logic [7:0]         stage2_tag;
  logic               stage2_list;

  logic [22:0]        separation;
  logic [49:0]        square_x;
  logic [49:0]        square_y;

  // Square the differences and sums
  assign separation = stage1_dx * stage1_dx + stage1_dy * stage1_dy;
  assign square_x   = stage1_sx * stage1_sx;
  assign square_y   = stage1_sy * stage1_sy;

  assign stage_enable[2] = stage1_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid        <= 1'b0;
      stage2_end_valid    <= 1'b0;
      stage2_end_list     <= 1'b0;
      stage2_end_overflow <= 1'b0;
    end else begin
      stage2_valid        <= stage1_valid;
      stage2_end_valid    <= stage1_end_valid;
      stage2_end_list     <= stage1_end_list;
      stage2_end_overflow <= stage1_end_overflow;
    end
  end

  always_ff @(posedge stage_clk[2]) begin
    stage2_d         <= separation;
    stage2_p         <= stage1_p;
    stage2_sx_square <= 31'(square_x >> 19);
    stage2_sy_square <= 31'(square_y >> 19);
    stage2_index_a   <= stage1_index_a;
    stage2_index_b   <= stage1_index_b;
    stage2_tag       <= stage1_tag;
    stage2_list      <= stage1_list;
  end

  // Stage 3

  logic               stage3_valid;
  logic               stage3_end_valid;
  logic               stage3_end_list;
  logic               stage3_end_overflow;
  logic [29:0]        stage3_q;
  logic [31:0]        stage3_s;
  logic [19:0]        stage3_k_pt;
  logic [3:0]         stage3_index_a;
  logic [3:0]         stage3_index_b;
  logic [7:0]         stage3_tag;
  logic               stage3_list;

  logic [50:0]        distance;
  logic [31:0]        momentum;

  // Multiply D by P and add the squared sums
  assign distance = stage2_d * stage2_p;
  assign momentum = stage2_sx_square + stage2_sy_square;

  assign stage_enable[3] = stage2_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_valid        <= 1'b0;
      stage3_end_valid    <= 1'b0;
      stage3_end_list     <= 1'b0;
      stage3_end_overflow <= 1'b0;
    end else begin
      stage3_valid        <= stage2_valid;
      stage3_end_valid    <= stage2_end_valid;
      stage3_end_list     <= stage2_end_list;
      stage3_end_overflow <= stage2_end_overflow;
    end
  end

  always_ff @(posedge stage_clk[3]) begin
    stage3_q       <= 30'(distance >> 21);
    stage3_s       <= momentum;
    // Select K_pt a stage early to keep the list select out of the product
    stage3_k_pt    <= list_config[stage2_list].k_pt;
    stage3_index_a <= stage2_index_a;
    stage3_index_b <= stage2_index_b;
    stage3_tag     <= stage2_tag;
    stage3_list    <= stage2_list;
  end

  // Stage 4

  logic               stage4_valid;
  logic               stage4_end_valid;
  logic               stage4_end_list;
  logic               stage4_end_overflow;
  logic               stage4_in_window;
  logic [31:0]        stage4_s;
  logic [49:0]        stage4_momentum_limit;
  logic [29:0]        stage4_z2;
  logic [29:0]        stage4_q;
  logic [3:0]         stage4_index_a;
  logic [3:0]         stage4_index_b;
  logic [7:0]         stage4_tag;
  logic               stage4_list;

  logic [29:0]        window_min;
  logic [29:0]        window_max;
  logic [45:0]        vertex_square;
  logic               in_window;

  // The configuration of a list may change only after its frame end token
  // has left the lane. It can therefore be read at any stage of a pair.
  assign window_min = list_config[stage3_list].q_min;
  assign window_max = list_config[stage3_list].q_max;

  // Scale Q by the mass constant
  assign vertex_square = stage3_q * K_M;

  // Apply the Q window
  assign in_window = window_min <= stage3_q && stage3_q <= window_max;

  assign stage_enable[4] = stage3_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage4_valid        <= 1'b0;
      stage4_end_valid    <= 1'b0;
      stage4_end_list     <= 1'b0;
      stage4_end_overflow <= 1'b0;
    end else begin
      stage4_valid        <= stage3_valid;
      stage4_end_valid    <= stage3_end_valid;
      stage4_end_list     <= stage3_end_list;
      stage4_end_overflow <= stage3_end_overflow;
    end
  end

  always_ff @(posedge stage_clk[4]) begin
    stage4_in_window       <= in_window;
    stage4_s               <= stage3_s;
    stage4_momentum_limit  <= stage3_k_pt * stage3_q;
    stage4_z2      <= 30'(vertex_square >> 16);
    stage4_q       <= stage3_q;
    stage4_index_a <= stage3_index_a;
    stage4_index_b <= stage3_index_b;
    stage4_tag     <= stage3_tag;
    stage4_list    <= stage3_list;
  end

  // Stage 5

  logic               stage5_valid;
  logic               stage5_end_valid;
  logic               stage5_end_list;
  logic               stage5_end_overflow;
  logic [2:0]         stage5_root;
  logic [3:0]         stage5_remainder;
  logic [23:0]        stage5_radicand;
  logic [29:0]        stage5_q;
  logic [3:0]         stage5_index_a;
  logic [3:0]         stage5_index_b;
  logic [7:0]         stage5_tag;
  logic               stage5_list;

  logic               in_momentum;
  logic               passed;
  logic               top_root;
  logic [1:0]         top_remainder;
  logic [2:0]         root_5;
  logic [3:0]         remainder_5;

  // Set the first root bit for any non-zero top pair
  assign top_root      = |stage4_z2[29:28];
  assign top_remainder = stage4_z2[29:28] - {1'b0, top_root};

  // Find root bits 13 and 12
  vs_lane_sqrt_step #(
    .ROOT_WIDTH (1),
    .STEPS      (2)
  ) u_sqrt_5 (
    .root_in       (top_root),
    .remainder_in  (top_remainder),
    .radicand      (stage4_z2[27:24]),
    .root_out      (root_5),
    .remainder_out (remainder_5)
  );

  // Drop failing pairs here to keep the root stages idle for them
  // Compare S * 2^16 with the registered product instead of forming T. This
  // is the same test as S <= T. The product is registered on its own so that
  // the equivalence checker sees a plain multiplier at stage 4.
  assign in_momentum     = {2'b00, stage4_s, 16'h0000} <= stage4_momentum_limit;
  assign passed          = stage4_valid && stage4_in_window && in_momentum;
  assign stage_enable[5] = passed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage5_valid        <= 1'b0;
      stage5_end_valid    <= 1'b0;
      stage5_end_list     <= 1'b0;
      stage5_end_overflow <= 1'b0;
    end else begin
      stage5_valid        <= passed;
      stage5_end_valid    <= stage4_end_valid;
      stage5_end_list     <= stage4_end_list;
      stage5_end_overflow <= stage4_end_overflow;
    end
  end

  always_ff @(posedge stage_clk[5]) begin
    stage5_root      <= root_5;
    stage5_remainder <= remainder_5;
    stage5_radicand  <= stage4_z2[23:0];
    stage5_q         <= stage4_q;
    stage5_index_a   <= stage4_index_a;
    stage5_index_b   <= stage4_index_b;
    stage5_tag       <= stage4_tag;
    stage5_list      <= stage4_list;
  end

  // Stage 6

  logic               stage6_valid;
  logic               stage6_end_valid;
  logic               stage6_end_list;
  logic               stage6_end_overflow;
  logic [5:0]         stage6_root;
  logic [6:0]         stage6_remainder;
  logic [17:0]        stage6_radicand;
  logic [29:0]        stage6_q;
  logic [3:0]         stage6_index_a;
  logic [3:0]         stage6_index_b;
  logic [7:0]         stage6_tag;
  logic               stage6_list;

  logic [5:0]         root_6;
  logic [6:0]         remainder_6;

  // Find root bits 11 to 9
  vs_lane_sqrt_step #(
    .ROOT_WIDTH (3),
    .STEPS      (3)
  ) u_sqrt_6 (
    .root_in       (stage5_root),
    .remainder_in  (stage5_remainder),
    .radicand      (stage5_radicand[23:18]),
    .root_out      (root_6),
    .remainder_out (remainder_6)
  );

  assign stage_enable[6] = stage5_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage6_valid        <= 1'b0;
      stage6_end_valid    <= 1'b0;
      stage6_end_list     <= 1'b0;
      stage6_end_overflow <= 1'b0;
    end else begin
      stage6_valid        <= stage5_valid;
      stage6_end_valid    <= stage5_end_valid;
      stage6_end_list     <= stage5_end_list;
      stage6_end_overflow <= stage5_end_overflow;
    end
  end

  always_ff @(posedge stage_clk[6]) begin
    stage6_root      <= root_6;
    stage6_remainder <= remainder_6;
    stage6_radicand  <= stage5_radicand[17:0];
    stage6_q         <= stage5_q;
    stage6_index_a   <= stage5_index_a;
    stage6_index_b   <= stage5_index_b;
    stage6_tag       <= stage5_tag;
    stage6_list      <= stage5_list;
  end

  // Stage 7

  logic               stage7_valid;
  logic               stage7_end_valid;
  logic               stage7_end_list;
  logic               stage7_end_overflow;
  logic [8:0]         stage7_root;
  logic [9:0]         stage7_remainder;
  logic [11:0]        stage7_radicand;
  logic [29:0]        stage7_q;
  logic [3:0]         stage7_index_a;
  logic [3:0]         stage7_index_b;
  logic [7:0]         stage7_tag;
  logic               stage7_list;

  logic [8:0]         root_7;
  logic [9:0]         remainder_7;

  // Find root bits 8 to 6
  vs_lane_sqrt_step #(
    .ROOT_WIDTH (6),
    .STEPS      (3)
  ) u_sqrt_7 (
    .root_in       (stage6_root),
    .remainder_in  (stage6_remainder),
    .radicand      (stage6_radicand[17:12]),
    .root_out      (root_7),
    .remainder_out (remainder_7)
  );

  assign stage_enable[7] = stage6_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage7_valid        <= 1'b0;
      stage7_end_valid    <= 1'b0;
      stage7_end_list     <= 1'b0;
      stage7_end_overflow <= 1'b0;
    end else begin
      stage7_valid        <= stage6_valid;
      stage7_end_valid    <= stage6_end_valid;
      stage7_end_list     <= stage6_end_list;
      stage7_end_overflow <= stage6_end_overflow;
    end
  end

  always_ff @(posedge stage_clk[7]) begin
    stage7_root      <= root_7;
    stage7_remainder <= remainder_7;
    stage7_radicand  <= stage6_radicand[11:0];
    stage7_q         <= stage6_q;
    stage7_index_a   <= stage6_index_a;
    stage7_index_b   <= stage6_index_b;
    stage7_tag       <= stage6_tag;
    stage7_list      <= stage6_list;
  end

  // Stage 8

  logic               stage8_valid;
  logic               stage8_end_valid;
  logic               stage8_end_list;
  logic               stage8_end_overflow;
  logic [11:0]        stage8_root;
  logic [12:0]        stage8_remainder;
  logic [5:0]         stage8_radicand;
  logic [29:0]        stage8_q;
  logic [3:0]         stage8_index_a;
  logic [3:0]         stage8_index_b;
  logic [7:0]         stage8_tag;
  logic               stage8_list;

  logic [11:0]        root_8;
  logic [12:0]        remainder_8;

  // Find root bits 5 to 3
  vs_lane_sqrt_step #(
    .ROOT_WIDTH (9),
    .STEPS      (3)
  ) u_sqrt_8 (
    .root_in       (stage7_root),
    .remainder_in  (stage7_remainder),
    .radicand      (stage7_radicand[11:6]),
    .root_out      (root_8),
    .remainder_out (remainder_8)
  );

  assign stage_enable[8] = stage7_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage8_valid        <= 1'b0;
      stage8_end_valid    <= 1'b0;
      stage8_end_list     <= 1'b0;
      stage8_end_overflow <= 1'b0;
    end else begin
      stage8_valid        <= stage7_valid;
      stage8_end_valid    <= stage7_end_valid;
      stage8_end_list     <= stage7_end_list;
      stage8_end_overflow <= stage7_end_overflow;
    end
  end

  always_ff @(posedge stage_clk[8]) begin
    stage8_root      <= root_8;
    stage8_remainder <= remainder_8;
    stage8_radicand  <= stage7_radicand[5:0];
    stage8_q         <= stage7_q;
    stage8_index_a   <= stage7_index_a;
    stage8_index_b   <= stage7_index_b;
    stage8_tag       <= stage7_tag;
    stage8_list      <= stage7_list;
  end

  // Stage 9

  logic               stage9_valid;
  logic               stage9_end_valid;
  logic               stage9_end_list;
  logic               stage9_end_overflow;
  logic [14:0]        stage9_vertex;
  logic [29:0]        stage9_q;
  logic [3:0]         stage9_index_a;
  logic [3:0]         stage9_index_b;
  logic [7:0]         stage9_tag;
  logic               stage9_list;

  logic [13:0]        root_9;
  logic [14:0]        remainder_9;
  logic               last_root;

  // Find root bits 2 and 1
  vs_lane_sqrt_step #(
    .ROOT_WIDTH (12),
    .STEPS      (2)
  ) u_sqrt_9 (
    .root_in       (stage8_root),
    .remainder_in  (stage8_remainder),
    .radicand      (stage8_radicand[5:2]),
    .root_out      (root_9),
    .remainder_out (remainder_9)
  );

  // Take the last root bit from the comparison alone
  assign last_root = {remainder_9, stage8_radicand[1:0]} >= {1'b0, root_9, 2'b01};

  assign stage_enable[9] = stage8_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage9_valid        <= 1'b0;
      stage9_end_valid    <= 1'b0;
      stage9_end_list     <= 1'b0;
      stage9_end_overflow <= 1'b0;
    end else begin
      stage9_valid        <= stage8_valid;
      stage9_end_valid    <= stage8_end_valid;
      stage9_end_list     <= stage8_end_list;
      stage9_end_overflow <= stage8_end_overflow;
    end
  end

  always_ff @(posedge stage_clk[9]) begin
    stage9_vertex  <= {root_9, last_root};
    stage9_q       <= stage8_q;
    stage9_index_a <= stage8_index_a;
    stage9_index_b <= stage8_index_b;
    stage9_tag     <= stage8_tag;
    stage9_list    <= stage8_list;
  end

  // Drive the outputs
  assign candidate_valid  = stage9_valid;
  assign candidate        = {2'b00, stage9_q, stage9_tag, stage9_index_a, stage9_index_b, 1'b0, stage9_vertex};
  assign candidate_list   = stage9_list;
  assign end_out_valid    = stage9_end_valid;
  assign end_out_list     = stage9_end_list;
  assign end_out_overflow = stage9_end_overflow;

endmodule
