// Vertex selector package

package vs_pkg;

  // Cluster word fields
  localparam int CLUSTER_X_LSB      = 0;
  localparam int CLUSTER_Y_LSB      = 11;
  localparam int CLUSTER_ENERGY_LSB = 22;
  localparam int CLUSTER_TIME_LSB   = 36;
  localparam int CLUSTER_TAG_LSB    = 44;
  localparam int CLUSTER_EMPTY_BIT  = 52;

  // Track word fields
  localparam int TRACK_X_LSB     = 0;
  localparam int TRACK_Y_LSB     = 11;
  localparam int TRACK_TIME_LSB  = 22;
  localparam int TRACK_ARM_BIT   = 30;
  localparam int TRACK_EMPTY_BIT = 31;

  // Field widths
  localparam int POSITION_WIDTH = 11;
  localparam int ENERGY_WIDTH   = 14;
  localparam int TIME_WIDTH     = 8;
  localparam int TAG_WIDTH      = 8;
  localparam int Q_WIDTH        = 30;
  localparam int K_PT_WIDTH     = 20;
  localparam int VERTEX_WIDTH   = 15;

  // Fixed mass constant for the vertex distance
  localparam logic [15:0] K_M = 16'd48280;

  // Ring and list sizes
  localparam int SLOTS            = 16;
  localparam int CLUSTERS_PER_SLOT = 32;
  localparam int TRACKS_PER_FRAME = 16;
  localparam int NEUTRAL_ENTRIES  = 16;
  localparam int QUEUE_ENTRIES    = 512;
  localparam int LOSS_TIMEOUT     = 3072;

  // Configuration set
  typedef struct packed {
    logic [10:0] window_x;
    logic [10:0] window_y;
    logic [7:0]  window_t;
    logic [29:0] q_min;
    logic [29:0] q_max;
    logic [19:0] k_pt;
  } config_t;

  localparam config_t CONFIG_RESET = '{
    window_x: 11'd8,
    window_y: 11'd8,
    window_t: 8'd3,
    q_min:    30'd0,
    q_max:    30'h3FFF_FFFF,
    k_pt:     20'h4_0000
  };

  // Lane part of a configuration set
  typedef struct packed {
    logic [29:0] q_min;
    logic [29:0] q_max;
    logic [19:0] k_pt;
  } lane_config_t;

  // Neutral cluster as held in a list
  typedef struct packed {
    logic signed [10:0] x;
    logic signed [10:0] y;
    logic [13:0]        energy;
  } neutral_t;

  // Counter snapshot
  typedef struct packed {
    logic [31:0] frames;
    logic [31:0] dropped;
    logic [31:0] pairs;
    logic [31:0] candidates;
    logic [31:0] lost;
    logic [31:0] overflow;
    logic [31:0] errors;
  } counters_t;

endpackage
