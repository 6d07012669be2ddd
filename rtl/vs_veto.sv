// Charged veto

module vs_veto
  import vs_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // Frame from frame control
  input  logic                              start,
  input  logic [5:0]                        count0,
  input  logic [5:0]                        count1,
  input  logic [10:0]                       window_x,
  input  logic [10:0]                       window_y,
  input  logic [7:0]                        window_t,

  // Cluster rings
  output logic                              read_enable0,
  output logic                              read_enable1,
  output logic [4:0]                        read_index,
  input  logic [43:0]                       read_data0,
  input  logic [43:0]                       read_data1,

  // Track file
  input  logic [TRACKS_PER_FRAME-1:0]       track_valid,
  input  logic [TRACKS_PER_FRAME-1:0][29:0] tracks,

  // Neutral list
  output logic                              append,
  output neutral_t                          append_data,
  output logic                              finish
);

  logic        issuing;
  logic        half;
  logic [5:0]  index;
  logic [5:0]  reads0;
  logic [5:0]  reads1;
  logic        issue;
  logic        half_now;
  logic [5:0]  index_now;
  logic [5:0]  limit_now;
  logic [5:0]  reads1_now;
  logic        half_done;
  logic        final_read;
  logic        empty_finish;

  logic        read_last;
  logic        macro_valid;
  logic        macro_half;
  logic        macro_last;
  logic        capture_valid;
  logic        capture_half;
  logic        capture_last;

  logic [43:0] cluster;
  logic signed [10:0] cluster_x;
  logic signed [10:0] cluster_y;
  logic [7:0]  cluster_t;

  logic        bound_valid;
  logic        bound_last;
  logic signed [12:0] x_low;
  logic signed [12:0] x_high;
  logic signed [12:0] y_low;
  logic signed [12:0] y_high;
  logic signed [9:0]  t_low;
  logic signed [9:0]  t_high;
  neutral_t    bound_data;
  logic        bound_clk;

  logic [TRACKS_PER_FRAME-1:0] match;
  logic        result_valid;
  logic        result_last;
  logic        result_matched;
  logic        result_clk;

  // Read the clusters in veto order
  assign reads1_now = start ? count1 : reads1;
  assign half_now = start ? (count0 == 6'd0) : half;
  assign index_now = start ? 6'd0 : index;
  assign limit_now = half_now ? reads1_now : (start ? count0 : reads0);
  assign issue = start ? ((count0 != 6'd0) | (count1 != 6'd0)) : issuing;
  assign half_done = index_now + 6'd1 == limit_now;
  assign final_read = half_done & (half_now | (reads1_now == 6'd0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      half <= 1'b0;
      index <= 6'd0;
      reads0 <= 6'd0;
      reads1 <= 6'd0;
      empty_finish <= 1'b0;
      read_enable0 <= 1'b0;
      read_enable1 <= 1'b0;
      read_index <= 5'd0;
      read_last <= 1'b0;
    end else begin
      if (start) begin
        reads0 <= count0;
        reads1 <= count1;
      end
      issuing <= issue & ~final_read;
      if (half_done) begin
        half <= 1'b1;
        index <= 6'd0;
      end else begin
        half <= half_now;
        index <= index_now + 6'd1;
      end
      empty_finish <= start & ~issue;
      read_enable0 <= issue & ~half_now;
      read_enable1 <= issue & half_now;
      read_index <= index_now[4:0];
      read_last <= issue & final_read;
    end
  end

  // Follow each read to its capture register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_valid <= 1'b0;
      macro_half <= 1'b0;
      macro_last <= 1'b0;
      capture_valid <= 1'b0;
      capture_half <= 1'b0;
      capture_last <= 1'b0;
    end else begin
      macro_valid <= read_enable0 | read_enable1;
      macro_half <= read_enable1;
      macro_last <= read_last;
      capture_valid <= macro_valid;
      capture_half <= macro_half;
      capture_last <= macro_last;
    end
  end

  // Bound the cluster by the windows at full width. The windows come from
  // the active set, which frame control keeps still until the veto ends.
  assign cluster = capture_half ? read_data1 : read_data0;
  assign cluster_x = cluster[CLUSTER_X_LSB +: POSITION_WIDTH];
  assign cluster_y = cluster[CLUSTER_Y_LSB +: POSITION_WIDTH];
  assign cluster_t = cluster[CLUSTER_TIME_LSB +: TIME_WIDTH];

  vs_clock_gate u_bound_gate (
    .clk       (clk),
    .enable    (capture_valid),
    .scan_en   (scan_en),
    .gated_clk (bound_clk)
  );

  always_ff @(posedge bound_clk) begin
    x_low <= 13'(cluster_x) - $signed({2'b00, window_x});
    x_high <= 13'(cluster_x) + $signed({2'b00, window_x});
    y_low <= 13'(cluster_y) - $signed({2'b00, window_y});
    y_high <= 13'(cluster_y) + $signed({2'b00, window_y});
    t_low <= $signed({2'b00, cluster_t}) - $signed({2'b00, window_t});
    t_high <= $signed({2'b00, cluster_t}) + $signed({2'b00, window_t});
    bound_data.x <= cluster_x;
    bound_data.y <= cluster_y;
    bound_data.energy <= cluster[CLUSTER_ENERGY_LSB +: ENERGY_WIDTH];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bound_valid <= 1'b0;
      bound_last <= 1'b0;
    end else begin
      bound_valid <= capture_valid;
      bound_last <= capture_last;
    end
  end

  // Compare against every loaded track in one pass
  for (genvar entry = 0; entry < TRACKS_PER_FRAME; entry++) begin : g_compare
    logic signed [12:0] track_x;
    logic signed [12:0] track_y;
    logic signed [9:0]  track_t;

    assign track_x = 13'($signed(tracks[entry][TRACK_X_LSB +: POSITION_WIDTH]));
    assign track_y = 13'($signed(tracks[entry][TRACK_Y_LSB +: POSITION_WIDTH]));
    assign track_t = $signed({2'b00, tracks[entry][TRACK_TIME_LSB +: TIME_WIDTH]});

    assign match[entry] = track_valid[entry]
                        & (track_x >= x_low) & (track_x <= x_high)
                        & (track_y >= y_low) & (track_y <= y_high)
                        & (track_t >= t_low) & (track_t <= t_high);
  end

  vs_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (bound_valid),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    append_data <= bound_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_last <= 1'b0;
      result_matched <= 1'b0;
    end else begin
      result_valid <= bound_valid;
      result_last <= bound_last;
      result_matched <= |match;
    end
  end

  // Hand unmatched clusters to the list
  assign append = result_valid & ~result_matched;
  assign finish = (result_valid & result_last) | empty_finish;

endmodule
