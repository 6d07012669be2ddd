// Front end

module vs_front_end
  import vs_pkg::*;
#(
  parameter int LANES = 1
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Cluster streams
  input  logic                    cluster0_valid,
  output logic                    cluster0_ready,
  input  logic                    cluster0_last,
  input  logic [63:0]             cluster0_data,
  input  logic                    cluster1_valid,
  output logic                    cluster1_ready,
  input  logic                    cluster1_last,
  input  logic [63:0]             cluster1_data,

  // Track stream
  input  logic                    track_valid,
  output logic                    track_ready,
  input  logic                    track_last,
  input  logic [7:0]              track_tag,
  input  logic [31:0]             track_data,

  // Configuration
  input  logic                    configured,
  input  logic                    config_pending,
  output logic                    config_apply,
  input  config_t                 config_active,

  // Pairs to the lanes
  output logic [LANES-1:0]        pair_valid,
  output neutral_t [LANES-1:0]    pair_a,
  output neutral_t [LANES-1:0]    pair_b,
  output logic [LANES-1:0][3:0]   pair_index_a,
  output logic [LANES-1:0][3:0]   pair_index_b,
  output logic [7:0]              pair_tag,
  output logic                    pair_list,
  output lane_config_t [1:0]      list_config,

  // Frame end token, beside the pairs
  output logic                    end_valid,
  output logic                    end_list,
  output logic                    end_overflow,
  input  logic [1:0]              list_release,

  // Frame records, in start and drop order
  output logic                    record_valid,
  output logic                    record_dropped,
  output logic                    record_list,
  output logic [7:0]              record_tag,
  output logic                    record_error,
  input  logic                    record_ready,

  // Counter events
  output logic                    event_frame,
  output logic                    event_drop,
  output logic                    event_error,
  output logic                    event_overflow
);

  logic        closed0;
  logic        spare0;
  logic [7:0]  tag0;
  logic [5:0]  count0;
  logic        error0;
  logic        release0;
  logic        read_enable0;
  logic [43:0] read_data0;

  logic        closed1;
  logic        spare1;
  logic [7:0]  tag1;
  logic [5:0]  count1;
  logic        error1;
  logic        release1;
  logic        read_enable1;
  logic [43:0] read_data1;

  logic [4:0]  cluster_index;

  logic        track_closed;
  logic        track_spare;
  logic [7:0]  track_head_tag;
  logic [4:0]  track_count0;
  logic [4:0]  track_count1;
  logic        track_error;
  logic        track_drop;
  logic        track_loaded;
  logic        track_release;
  logic        track_read0;
  logic        track_read1;
  logic [3:0]  track_index;
  logic [29:0] track_data0;
  logic [29:0] track_data1;

  logic                                 load;
  logic [TRACKS_PER_FRAME-1:0]          track_mask;
  logic [TRACKS_PER_FRAME-1:0][29:0]    tracks;

  logic        veto_start;
  logic [5:0]  veto_count0;
  logic [5:0]  veto_count1;
  logic        veto_list;
  logic [7:0]  veto_tag;
  logic        veto_finish;
  logic        append;
  neutral_t    append_data;

  logic [1:0]                           list_free;
  logic [1:0]                           list_active;
  logic [1:0]                           list_closed;
  logic [1:0][4:0]                      list_count;
  logic [1:0][7:0]                      list_tag;
  logic [1:0]                           list_overflow;
  neutral_t [1:0][NEUTRAL_ENTRIES-1:0]  entries;
  logic                                 done;
  logic                                 done_list;
  lane_config_t                         lane_config;

  // Take in the streams
  vs_cluster_ingest u_cluster0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .configured   (configured),
    .valid        (cluster0_valid),
    .ready        (cluster0_ready),
    .last         (cluster0_last),
    .data         (cluster0_data),
    .head_closed  (closed0),
    .head_spare   (spare0),
    .head_tag     (tag0),
    .head_count   (count0),
    .head_error   (error0),
    .head_release (release0),
    .read_enable  (read_enable0),
    .read_index   (cluster_index),
    .read_data    (read_data0)
  );

  vs_cluster_ingest u_cluster1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .configured   (configured),
    .valid        (cluster1_valid),
    .ready        (cluster1_ready),
    .last         (cluster1_last),
    .data         (cluster1_data),
    .head_closed  (closed1),
    .head_spare   (spare1),
    .head_tag     (tag1),
    .head_count   (count1),
    .head_error   (error1),
    .head_release (release1),
    .read_enable  (read_enable1),
    .read_index   (cluster_index),
    .read_data    (read_data1)
  );

  vs_track_ingest u_track (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .configured   (configured),
    .valid        (track_valid),
    .ready        (track_ready),
    .last         (track_last),
    .tag          (track_tag),
    .data         (track_data),
    .head_closed  (track_closed),
    .head_spare   (track_spare),
    .head_tag     (track_head_tag),
    .head_count0  (track_count0),
    .head_count1  (track_count1),
    .head_error   (track_error),
    .head_release (track_drop | track_release),
    .read_enable0 (track_read0),
    .read_enable1 (track_read1),
    .read_index   (track_index),
    .read_data0   (track_data0),
    .read_data1   (track_data1)
  );

  // Align the frames
  vs_frame_control u_frame_control (
    .clk            (clk),
    .rst_n          (rst_n),
    .closed0        (closed0),
    .spare0         (spare0),
    .tag0           (tag0),
    .count0         (count0),
    .error0         (error0),
    .release0       (release0),
    .closed1        (closed1),
    .spare1         (spare1),
    .tag1           (tag1),
    .count1         (count1),
    .error1         (error1),
    .release1       (release1),
    .track_closed   (track_closed),
    .track_spare    (track_spare),
    .track_tag      (track_head_tag),
    .track_error    (track_error),
    .track_drop     (track_drop),
    .load           (load),
    .loaded         (track_loaded),
    .veto_start     (veto_start),
    .veto_count0    (veto_count0),
    .veto_count1    (veto_count1),
    .veto_list      (veto_list),
    .veto_tag       (veto_tag),
    .veto_finish    (veto_finish),
    .list_free      (list_free),
    .config_pending (config_pending),
    .config_apply   (config_apply),
    .record_valid   (record_valid),
    .record_dropped (record_dropped),
    .record_list    (record_list),
    .record_tag     (record_tag),
    .record_error   (record_error),
    .record_ready   (record_ready),
    .event_frame    (event_frame),
    .event_drop     (event_drop),
    .event_error    (event_error)
  );

  // Load the track file
  vs_track_file u_track_file (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .load         (load),
    .load_count0  (track_count0),
    .load_count1  (track_count1),
    .loaded       (track_loaded),
    .read_enable0 (track_read0),
    .read_enable1 (track_read1),
    .read_index   (track_index),
    .read_data0   (track_data0),
    .read_data1   (track_data1),
    .head_release (track_release),
    .track_valid  (track_mask),
    .tracks       (tracks)
  );

  // Veto charged clusters
  vs_veto u_veto (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .start        (veto_start),
    .count0       (veto_count0),
    .count1       (veto_count1),
    .window_x     (config_active.window_x),
    .window_y     (config_active.window_y),
    .window_t     (config_active.window_t),
    .read_enable0 (read_enable0),
    .read_enable1 (read_enable1),
    .read_index   (cluster_index),
    .read_data0   (read_data0),
    .read_data1   (read_data1),
    .track_valid  (track_mask),
    .tracks       (tracks),
    .append       (append),
    .append_data  (append_data),
    .finish       (veto_finish)
  );

  // Keep the neutral lists
  assign lane_config.q_min = config_active.q_min;
  assign lane_config.q_max = config_active.q_max;
  assign lane_config.k_pt = config_active.k_pt;

  vs_neutral_list u_neutral_list (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .open           (veto_start),
    .open_list      (veto_list),
    .open_tag       (veto_tag),
    .open_config    (lane_config),
    .append         (append),
    .append_data    (append_data),
    .finish         (veto_finish),
    .event_overflow (event_overflow),
    .done           (done),
    .done_list      (done_list),
    .list_release   (list_release),
    .list_free      (list_free),
    .list_active    (list_active),
    .list_closed    (list_closed),
    .list_count     (list_count),
    .list_tag       (list_tag),
    .list_overflow  (list_overflow),
    .entries        (entries),
    .list_config    (list_config)
  );

  // Issue the pairs
  vs_pair_generator #(
    .LANES (LANES)
  ) u_pair_generator (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .list_active   (list_active),
    .list_closed   (list_closed),
    .list_count    (list_count),
    .list_tag      (list_tag),
    .list_overflow (list_overflow),
    .entries       (entries),
    .done          (done),
    .done_list     (done_list),
    .pair_valid    (pair_valid),
    .pair_a        (pair_a),
    .pair_b        (pair_b),
    .pair_index_a  (pair_index_a),
    .pair_index_b  (pair_index_b),
    .pair_tag      (pair_tag),
    .pair_list     (pair_list),
    .end_valid     (end_valid),
    .end_list      (end_list),
    .end_overflow  (end_overflow)
  );

endmodule
