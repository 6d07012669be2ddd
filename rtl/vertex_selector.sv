// Vertex selector

module vertex_selector
  import vs_pkg::*;
#(
  parameter int LANES = 1
) (
  // Clocks, resets and test
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // Cluster streams
  input  logic        cluster0_valid,
  output logic        cluster0_ready,
  input  logic        cluster0_last,
  input  logic [63:0] cluster0_data,
  input  logic        cluster1_valid,
  output logic        cluster1_ready,
  input  logic        cluster1_last,
  input  logic [63:0] cluster1_data,

  // Track stream
  input  logic        track_valid,
  output logic        track_ready,
  input  logic        track_last,
  input  logic [7:0]  track_tag,
  input  logic [31:0] track_data,

  // Merger
  input  logic        merger_read,
  output logic [63:0] merger_candidate,
  output logic        merger_candidate_valid,
  output logic [15:0] merger_decision,
  output logic        merger_decision_valid,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [7:0]  ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp
);

  logic core_rst_sync_n;

  logic configured;
  logic config_pending;
  logic config_apply;
  config_t config_active;
  config_t config_holding;
  logic config_request;
  logic config_acknowledge;
  logic core_waiting;

  logic [LANES-1:0] pair_valid;
  neutral_t [LANES-1:0] pair_a;
  neutral_t [LANES-1:0] pair_b;
  logic [LANES-1:0][3:0] pair_index_a;
  logic [LANES-1:0][3:0] pair_index_b;
  logic [7:0] pair_tag;
  logic pair_list;
  lane_config_t [1:0] list_config;

  logic end_valid;
  logic end_list;
  logic end_overflow;
  logic [LANES-1:0] lane_end_valid;
  logic [LANES-1:0] lane_end_list;
  logic [LANES-1:0] lane_end_overflow;
  logic [1:0] list_release;

  logic [LANES-1:0] candidate_valid;
  logic [LANES-1:0][63:0] candidate;
  logic [LANES-1:0] candidate_list;
  logic [LANES-1:0] written;
  logic [LANES-1:0] lost;

  logic record_valid;
  logic record_dropped;
  logic record_list;
  logic [7:0] record_tag;
  logic record_error;
  logic record_ready;

  logic event_frame;
  logic event_drop;
  logic event_error;
  logic event_overflow;

  counters_t snapshot;
  logic snapshot_request;
  logic snapshot_acknowledge;

  // Scan chains are stitched after placement
  assign scan_out = 8'h00;

  vs_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync_n)
  );

  vs_front_end #(
    .LANES (LANES)
  ) u_front_end (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .cluster0_valid (cluster0_valid),
    .cluster0_ready (cluster0_ready),
    .cluster0_last  (cluster0_last),
    .cluster0_data  (cluster0_data),
    .cluster1_valid (cluster1_valid),
    .cluster1_ready (cluster1_ready),
    .cluster1_last  (cluster1_last),
    .cluster1_data  (cluster1_data),
    .track_valid    (track_valid),
    .track_ready    (track_ready),
    .track_last     (track_last),
    .track_tag      (track_tag),
    .track_data     (track_data),
    .configured     (configured),
    .config_pending (config_pending),
    .config_apply   (config_apply),
    .config_active  (config_active),
    .pair_valid     (pair_valid),
    .pair_a         (pair_a),
    .pair_b         (pair_b),
    .pair_index_a   (pair_index_a),
    .pair_index_b   (pair_index_b),
    .pair_tag       (pair_tag),
    .pair_list      (pair_list),
    .list_config    (list_config),
    .end_valid      (end_valid),
    .end_list       (end_list),
    .end_overflow   (end_overflow),
    .list_release   (list_release),
    .record_valid   (record_valid),
    .record_dropped (record_dropped),
    .record_list    (record_list),
    .record_tag     (record_tag),
    .record_error   (record_error),
    .record_ready   (record_ready),
    .event_frame    (event_frame),
    .event_drop     (event_drop),
    .event_error    (event_error),
    .event_overflow (event_overflow)
  );

  // Solver lanes; lane 0 carries the frame end token
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    vs_solver_lane u_lane (
      .clk              (core_clk),
      .rst_n            (core_rst_sync_n),
      .scan_en          (scan_en),
      .pair_valid       (pair_valid[lane]),
      .pair_a           (pair_a[lane]),
      .pair_b           (pair_b[lane]),
      .pair_index_a     (pair_index_a[lane]),
      .pair_index_b     (pair_index_b[lane]),
      .pair_tag         (pair_tag),
      .pair_list        (pair_list),
      .list_config      (list_config),
      .end_valid        (lane == 0 ? end_valid : 1'b0),
      .end_list         (lane == 0 ? end_list : 1'b0),
      .end_overflow     (lane == 0 ? end_overflow : 1'b0),
      .candidate_valid  (candidate_valid[lane]),
      .candidate        (candidate[lane]),
      .candidate_list   (candidate_list[lane]),
      .end_out_valid    (lane_end_valid[lane]),
      .end_out_list     (lane_end_list[lane]),
      .end_out_overflow (lane_end_overflow[lane])
    );
  end

  assign list_release = {lane_end_valid[0] & lane_end_list[0], lane_end_valid[0] & ~lane_end_list[0]};

  vs_candidate_queue #(
    .LANES (LANES)
  ) u_queue (
    .clk                    (core_clk),
    .rst_n                  (core_rst_sync_n),
    .scan_en                (scan_en),
    .candidate_valid        (candidate_valid),
    .candidate              (candidate),
    .written                (written),
    .lost                   (lost),
    .merger_read            (merger_read),
    .merger_candidate       (merger_candidate),
    .merger_candidate_valid (merger_candidate_valid)
  );

  vs_decision #(
    .LANES (LANES)
  ) u_decision (
    .clk                   (core_clk),
    .rst_n                 (core_rst_sync_n),
    .record_valid          (record_valid),
    .record_dropped        (record_dropped),
    .record_list           (record_list),
    .record_tag            (record_tag),
    .record_error          (record_error),
    .record_ready          (record_ready),
    .written               (written),
    .lost                  (lost),
    .candidate_list        (candidate_list),
    .end_valid             (lane_end_valid[0]),
    .end_list              (lane_end_list[0]),
    .end_overflow          (lane_end_overflow[0]),
    .merger_decision       (merger_decision),
    .merger_decision_valid (merger_decision_valid)
  );

  vs_counters #(
    .LANES (LANES)
  ) u_counters (
    .clk                  (core_clk),
    .rst_n                (core_rst_sync_n),
    .scan_en              (scan_en),
    .event_frame          (event_frame),
    .event_drop           (event_drop),
    .event_error          (event_error),
    .event_overflow       (event_overflow),
    .event_pair           (pair_valid),
    .event_written        (written),
    .event_lost           (lost),
    .snapshot             (snapshot),
    .snapshot_request     (snapshot_request),
    .snapshot_acknowledge (snapshot_acknowledge)
  );

  vs_config_core u_config_core (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_en     (scan_en),
    .holding     (config_holding),
    .request     (config_request),
    .acknowledge (config_acknowledge),
    .waiting     (core_waiting),
    .configured  (configured),
    .pending     (config_pending),
    .apply       (config_apply),
    .active      (config_active)
  );

  vs_ahb_regs u_ahb_regs (
    .clk                  (fabric_clk),
    .rst_n                (fabric_rst_n),
    .scan_en              (scan_en),
    .hsel                 (ahb_hsel),
    .haddr                (ahb_haddr),
    .htrans               (ahb_htrans),
    .hwrite               (ahb_hwrite),
    .hsize                (ahb_hsize),
    .hwdata               (ahb_hwdata),
    .hready               (ahb_hready),
    .hreadyout            (ahb_hreadyout),
    .hrdata               (ahb_hrdata),
    .hresp                (ahb_hresp),
    .holding              (config_holding),
    .config_request       (config_request),
    .config_acknowledge   (config_acknowledge),
    .core_waiting         (core_waiting),
    .snapshot             (snapshot),
    .snapshot_request     (snapshot_request),
    .snapshot_acknowledge (snapshot_acknowledge)
  );

endmodule
