// Side-by-side pair of 1.2L and 1.4

module vertex_selector #(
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

  localparam int          PORTS        = 11;
  localparam int          HRDATA_PORT  = 9;
  localparam logic [31:0] REFERENCE_ID = 32'h0000_0102;
  localparam logic [31:0] CANDIDATE_ID = 32'h0000_0104;

  typedef struct packed {
    logic [7:0]  scan_out;
    logic        cluster0_ready;
    logic        cluster1_ready;
    logic        track_ready;
    logic [63:0] merger_candidate;
    logic        merger_candidate_valid;
    logic [15:0] merger_decision;
    logic        merger_decision_valid;
    logic        ahb_hreadyout;
    logic [31:0] ahb_hrdata;
    logic        ahb_hresp;
  } outputs_t;

  outputs_t reference;
  outputs_t candidate;

  logic        core_reset_seen   = 1'b0;
  logic        fabric_reset_seen = 1'b0;
  longint      core_cycle        = 0;
  longint      fabric_cycle      = 0;
  longint      core_compared     = 0;
  longint      fabric_compared   = 0;
  longint      unknown_edges     = 0;
  longint      id_reads          = 0;
  bit          id_phase          = 1'b0;
  bit          id_aside          = 1'b1;

  initial
    if ($test$plusargs("compare_id"))
      id_aside = 1'b0;

  ref_vertex_selector #(
    .LANES (LANES)
  ) u_ref (
    .core_clk               (core_clk),
    .core_rst_n             (core_rst_n),
    .fabric_clk             (fabric_clk),
    .fabric_rst_n           (fabric_rst_n),
    .test_mode              (test_mode),
    .scan_en                (scan_en),
    .scan_in                (scan_in),
    .scan_out               (reference.scan_out),
    .cluster0_valid         (cluster0_valid),
    .cluster0_ready         (reference.cluster0_ready),
    .cluster0_last          (cluster0_last),
    .cluster0_data          (cluster0_data),
    .cluster1_valid         (cluster1_valid),
    .cluster1_ready         (reference.cluster1_ready),
    .cluster1_last          (cluster1_last),
    .cluster1_data          (cluster1_data),
    .track_valid            (track_valid),
    .track_ready            (reference.track_ready),
    .track_last             (track_last),
    .track_tag              (track_tag),
    .track_data             (track_data),
    .merger_read            (merger_read),
    .merger_candidate       (reference.merger_candidate),
    .merger_candidate_valid (reference.merger_candidate_valid),
    .merger_decision        (reference.merger_decision),
    .merger_decision_valid  (reference.merger_decision_valid),
    .ahb_hsel               (ahb_hsel),
    .ahb_haddr              (ahb_haddr),
    .ahb_htrans             (ahb_htrans),
    .ahb_hwrite             (ahb_hwrite),
    .ahb_hsize              (ahb_hsize),
    .ahb_hwdata             (ahb_hwdata),
    .ahb_hready             (ahb_hready),
    .ahb_hreadyout          (reference.ahb_hreadyout),
    .ahb_hrdata             (reference.ahb_hrdata),
    .ahb_hresp              (reference.ahb_hresp)
  );

  fast_vertex_selector #(
    .LANES (LANES)
  ) u_fast (
    .core_clk               (core_clk),
    .core_rst_n             (core_rst_n),
    .fabric_clk             (fabric_clk),
    .fabric_rst_n           (fabric_rst_n),
    .test_mode              (test_mode),
    .scan_en                (scan_en),
    .scan_in                (scan_in),
    .scan_out               (candidate.scan_out),
    .cluster0_valid         (cluster0_valid),
    .cluster0_ready         (candidate.cluster0_ready),
    .cluster0_last          (cluster0_last),
    .cluster0_data          (cluster0_data),
    .cluster1_valid         (cluster1_valid),
    .cluster1_ready         (candidate.cluster1_ready),
    .cluster1_last          (cluster1_last),
    .cluster1_data          (cluster1_data),
    .track_valid            (track_valid),
    .track_ready            (candidate.track_ready),
    .track_last             (track_last),
    .track_tag              (track_tag),
    .track_data             (track_data),
    .merger_read            (merger_read),
    .merger_candidate       (candidate.merger_candidate),
    .merger_candidate_valid (candidate.merger_candidate_valid),
    .merger_decision        (candidate.merger_decision),
    .merger_decision_valid  (candidate.merger_decision_valid),
    .ahb_hsel               (ahb_hsel),
    .ahb_haddr              (ahb_haddr),
    .ahb_htrans             (ahb_htrans),
    .ahb_hwrite             (ahb_hwrite),
    .ahb_hsize              (ahb_hsize),
    .ahb_hwdata             (ahb_hwdata),
    .ahb_hready             (ahb_hready),
    .ahb_hreadyout          (candidate.ahb_hreadyout),
    .ahb_hrdata             (candidate.ahb_hrdata),
    .ahb_hresp              (candidate.ahb_hresp)
  );

  // Pass the reference outputs on
  assign scan_out               = reference.scan_out;
  assign cluster0_ready         = reference.cluster0_ready;
  assign cluster1_ready         = reference.cluster1_ready;
  assign track_ready            = reference.track_ready;
  assign merger_candidate       = reference.merger_candidate;
  assign merger_candidate_valid = reference.merger_candidate_valid;
  assign merger_decision        = reference.merger_decision;
  assign merger_decision_valid  = reference.merger_decision_valid;
  assign ahb_hreadyout          = reference.ahb_hreadyout;
  assign ahb_hrdata             = reference.ahb_hrdata;
  assign ahb_hresp              = reference.ahb_hresp;

  // Stop at the first port that differs, X and Z included. In the data phase of an ID read each
  // copy may show its own release number instead.
  function automatic void compare(string edge_name);
    string names[PORTS] = '{"scan_out", "cluster0_ready", "cluster1_ready", "track_ready", "merger_candidate",
                            "merger_candidate_valid", "merger_decision", "merger_decision_valid", "ahb_hreadyout",
                            "ahb_hrdata", "ahb_hresp"};
    logic [63:0] reference_values[PORTS] = '{64'(reference.scan_out), 64'(reference.cluster0_ready),
        64'(reference.cluster1_ready), 64'(reference.track_ready), reference.merger_candidate,
        64'(reference.merger_candidate_valid), 64'(reference.merger_decision), 64'(reference.merger_decision_valid),
        64'(reference.ahb_hreadyout), 64'(reference.ahb_hrdata), 64'(reference.ahb_hresp)};
    logic [63:0] candidate_values[PORTS] = '{64'(candidate.scan_out), 64'(candidate.cluster0_ready),
        64'(candidate.cluster1_ready), 64'(candidate.track_ready), candidate.merger_candidate,
        64'(candidate.merger_candidate_valid), 64'(candidate.merger_decision), 64'(candidate.merger_decision_valid),
        64'(candidate.ahb_hreadyout), 64'(candidate.ahb_hrdata), 64'(candidate.ahb_hresp)};
    int widths[PORTS] = '{8, 1, 1, 1, 64, 1, 16, 1, 1, 32, 1};
    logic [63:0] mask;

    if ($isunknown(reference))
      unknown_edges++;
    if (reference === candidate)
      return;
    foreach (names[port]) begin
      if (port == HRDATA_PORT && id_aside && id_phase && reference.ahb_hrdata === REFERENCE_ID
          && candidate.ahb_hrdata === CANDIDATE_ID)
        continue;
      mask = widths[port] == 64 ? '1 : (64'd1 << widths[port]) - 1;
      if (reference_values[port] !== candidate_values[port])
        $fatal(1, "SIDE BY SIDE FAIL at %0.1f ns, %s edge of core cycle %0d and fabric cycle %0d, port %s: 1.2L %0d'h%0h, 1.4 %0d'h%0h%s",
               $realtime, edge_name, core_cycle, fabric_cycle, names[port], widths[port], reference_values[port] & mask,
               widths[port], candidate_values[port] & mask, id_phase ? " in the data phase of an ID read" : "");
    end
  endfunction

  // Compare on both edges of each clock, before the edge's updates land, from the first reset on
  always @(posedge core_clk or negedge core_clk) begin
    if (core_clk)
      core_cycle++;
    core_reset_seen |= core_rst_n === 1'b0;
    fabric_reset_seen |= fabric_rst_n === 1'b0;
    if (core_reset_seen && fabric_reset_seen) begin
      compare(core_clk ? "core_clk rising" : "core_clk falling");
      core_compared++;
    end
  end

  always @(posedge fabric_clk or negedge fabric_clk) begin
    if (fabric_clk)
      fabric_cycle++;
    core_reset_seen |= core_rst_n === 1'b0;
    fabric_reset_seen |= fabric_rst_n === 1'b0;
    if (core_reset_seen && fabric_reset_seen) begin
      compare(fabric_clk ? "fabric_clk rising" : "fabric_clk falling");
      fabric_compared++;
    end
  end

  // Note each read of 0x3C to 0x3F that the slave takes. The flag is set as a nonblocking update, so
  // that it changes together with HRDATA and a core edge at the same instant still sees the old one.
  function automatic bit id_read_taken();
    return fabric_rst_n === 1'b1 && ahb_hsel === 1'b1 && ahb_hready === 1'b1 && ahb_htrans[1] === 1'b1
           && ahb_hwrite === 1'b0 && ahb_haddr[7:2] === 6'h0F;
  endfunction

  always @(posedge fabric_clk) begin
    id_phase <= id_read_taken();
    if (id_read_taken())
      id_reads++;
  end

  // Unknown bits compare equal only to unknown bits, so count the edges that have them
  final
    $display("SIDE BY SIDE compared every output at %0d core clock edges and %0d fabric clock edges, up to core cycle %0d, %0d edges with an unknown output bit, %0d ID reads %s",
             core_compared, fabric_compared, core_cycle, unknown_edges, id_reads, id_aside ? "aside" : "compared");

endmodule
