// Decision latency probe

module latency_frames;

  import vs_pkg::*;
  import vs_tb_pkg::*;

  real         core_period = 8.317;
  logic        core_clk    = 0;
  logic        fabric_clk  = 0;
  logic        core_rst_n  = 0;
  logic        fabric_rst_n = 0;

  logic        cluster0_valid, cluster0_ready, cluster0_last;
  logic [63:0] cluster0_data;
  logic        cluster1_valid, cluster1_ready, cluster1_last;
  logic [63:0] cluster1_data;
  logic        track_valid, track_ready, track_last;
  logic [39:0] track_bus;
  logic [63:0] merger_candidate;
  logic        merger_candidate_valid;
  logic [15:0] merger_decision;
  logic        merger_decision_valid;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout, ahb_hresp;
  logic [7:0]  scan_out;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    #(0.5);
    forever begin
      core_clk = 1;
      #(core_period / 2.0);
      core_clk = 0;
      #(core_period / 2.0);
    end
  end

  initial
    forever begin
      fabric_clk = 1;
      #(10.0);
      fabric_clk = 0;
      #(10.0);
    end

  vertex_selector dut (
    .core_clk               (core_clk),
    .core_rst_n             (core_rst_n),
    .fabric_clk             (fabric_clk),
    .fabric_rst_n           (fabric_rst_n),
    .test_mode              (1'b0),
    .scan_en                (1'b0),
    .scan_in                (8'h00),
    .scan_out               (scan_out),
    .cluster0_valid         (cluster0_valid),
    .cluster0_ready         (cluster0_ready),
    .cluster0_last          (cluster0_last),
    .cluster0_data          (cluster0_data),
    .cluster1_valid         (cluster1_valid),
    .cluster1_ready         (cluster1_ready),
    .cluster1_last          (cluster1_last),
    .cluster1_data          (cluster1_data),
    .track_valid            (track_valid),
    .track_ready            (track_ready),
    .track_last             (track_last),
    .track_tag              (track_bus[39:32]),
    .track_data             (track_bus[31:0]),
    .merger_read            (1'b1),
    .merger_candidate       (merger_candidate),
    .merger_candidate_valid (merger_candidate_valid),
    .merger_decision        (merger_decision),
    .merger_decision_valid  (merger_decision_valid),
    .ahb_hsel               (1'b0),
    .ahb_haddr              (8'h00),
    .ahb_htrans             (2'b00),
    .ahb_hwrite             (1'b0),
    .ahb_hsize              (3'd2),
    .ahb_hwdata             (32'd0),
    .ahb_hready             (1'b1),
    .ahb_hreadyout          (ahb_hreadyout),
    .ahb_hrdata             (ahb_hrdata),
    .ahb_hresp              (ahb_hresp)
  );

  vs_stream_driver #(.WIDTH(64)) u_cluster0 (.clk(core_clk), .valid(cluster0_valid), .ready(cluster0_ready),
                                             .last(cluster0_last), .data(cluster0_data));
  vs_stream_driver #(.WIDTH(64)) u_cluster1 (.clk(core_clk), .valid(cluster1_valid), .ready(cluster1_ready),
                                             .last(cluster1_last), .data(cluster1_data));
  vs_stream_driver #(.WIDTH(40)) u_track (.clk(core_clk), .valid(track_valid), .ready(track_ready),
                                          .last(track_last), .data(track_bus));

  // Last word of each frame on each stream, and the decision words
  longint      cycle = 0;
  longint      last_word[3][256];
  longint      decided[256];
  logic [15:0] decision_of[256];

  always @(posedge core_clk) begin
    cycle++;
    if (core_rst_n) begin
      if (cluster0_valid && cluster0_ready && cluster0_last)
        last_word[0][cluster0_data[CLUSTER_TAG_LSB +: TAG_WIDTH]] = cycle;
      if (cluster1_valid && cluster1_ready && cluster1_last)
        last_word[1][cluster1_data[CLUSTER_TAG_LSB +: TAG_WIDTH]] = cycle;
      if (track_valid && track_ready && track_last)
        last_word[2][track_bus[39:32]] = cycle;
      if (merger_decision_valid) begin
        decided[merger_decision[11:7]] = cycle;
        decision_of[merger_decision[11:7]] = merger_decision;
      end
    end
  end

  // Wait for the falling edge from which a pushed word is taken in the given cycle
  task automatic wait_offer(longint cycle_taken);
    do
      @(negedge core_clk);
    while (cycle < cycle_taken - 2);
  endtask

  function automatic void send(vs_stimulus frame, logic [2:0] mask);
    if (mask[0]) begin
      if (frame.half0.size() == 0)
        u_cluster0.push(cluster_word(0, 0, 0, 0, frame.tag, 1), 1);
      foreach (frame.half0[index])
        u_cluster0.push(frame.half0[index], index == frame.half0.size() - 1);
    end
    if (mask[1]) begin
      if (frame.half1.size() == 0)
        u_cluster1.push(cluster_word(0, 0, 0, 0, frame.tag, 1), 1);
      foreach (frame.half1[index])
        u_cluster1.push(frame.half1[index], index == frame.half1.size() - 1);
    end
    if (mask[2]) begin
      if (frame.tracks.size() == 0)
        u_track.push({frame.tag, track_word(0, 0, 0, 0, 1)}, 1);
      foreach (frame.tracks[index])
        u_track.push({frame.tag, frame.tracks[index]}, index == frame.tracks.size() - 1);
    end
  endfunction

  function automatic void send_empty(logic [7:0] tag, logic [2:0] mask);
    vs_stimulus frame;
    frame = new(tag);
    send(frame, mask);
  endfunction

  // Latest last word of a frame on the streams of the mask
  function automatic longint closed_at(logic [7:0] tag, logic [2:0] mask);
    longint latest;
    latest = 0;
    for (int stream = 0; stream < 3; stream++)
      if (mask[stream] && last_word[stream][tag] > latest)
        latest = last_word[stream][tag];
    return latest;
  endfunction

  function automatic void report(string what, logic [7:0] tag, logic [2:0] mask);
    if (decided[tag[4:0]] <= closed_at(tag, mask))
      $display("LATENCY %s: no decision word for tag %0d", what, tag);
    else
      $display("LATENCY %s: tag %0d word %04h, %0d cycles after its last input word", what, tag,
               decision_of[tag[4:0]], decided[tag[4:0]] - closed_at(tag, mask));
  endfunction

  initial begin
    string      name;
    int         count;
    longint     start;
    vs_stimulus frames[$];
    int         spacing;

    name  = "stale";
    count = 15;
    void'($value$plusargs("case=%s", name));
    void'($value$plusargs("count=%d", count));
    seed_random(7);
    foreach (decided[index])
      decided[index] = 0;

    // Reset, then one frame on each stream for the core to discard
    repeat (20)
      @(posedge core_clk);
    #(1.0);
    core_rst_n = 1;
    @(negedge fabric_clk);
    fabric_rst_n = 1;
    send_empty(8'hFF, 3'b111);
    while (u_cluster0.pending() != 0 || u_cluster1.pending() != 0 || u_track.pending() != 0)
      @(negedge core_clk);
    repeat (50)
      @(negedge core_clk);
    start = cycle;

    case (name)
      // Stale frames of half 0, 125 cycles apart, ahead of a full frame. Their
      // tags skip the low five bits of 69, which the decision word carries.
      "stale": begin
        for (int index = 0; index < count; index++) begin
          wait_offer(start + 151 + 125 * index);
          send_empty(8'(198 + index), 3'b001);
        end
        wait_offer(start + 151 + 125 * count);
        send(vs_stimulus::full_frame(8'd69, 0), 3'b111);
        repeat (600)
          @(negedge core_clk);
        report($sformatf("%0d stale frames", count), 8'd69, 3'b111);
      end

      // Two streams at the frame period, the track stream late with all frames at once
      "late": begin
        spacing = 192;
        void'($value$plusargs("spacing=%d", spacing));
        for (int index = 0; index < count; index++)
          frames.push_back(vs_stimulus::full_frame(8'(64 + index), 0));
        for (int index = 0; index < count; index++) begin
          wait_offer(start + 10 + spacing * index);
          send(frames[index], 3'b011);
        end
        wait_offer(start + 10 + spacing * (count - 1) + 16);
        foreach (frames[index])
          send(frames[index], 3'b100);
        repeat (200 * count + 600)
          @(negedge core_clk);
        for (int index = 0; index < count; index++)
          report($sformatf("%0d frames with a late track stream", count), 8'(64 + index), 3'b111);
      end

      // Track stream stopped: halves send frames 12 and 13, then 14 to 19 at the frame period
      "timeout": begin
        spacing = 192;
        void'($value$plusargs("spacing=%d", spacing));
        wait_offer(start + 10);
        send_empty(8'd12, 3'b011);
        wait_offer(start + 30);
        send_empty(8'd13, 3'b011);
        for (int index = 0; index < 6; index++) begin
          wait_offer(start + 30 + LOSS_TIMEOUT + 200 + spacing * index);
          send_empty(8'(14 + index), 3'b011);
        end
        repeat (spacing + 200)
          @(negedge core_clk);
        for (int tag = 12; tag < 19; tag++)
          report("time-out drop", 8'(tag), 3'b011);
      end

      default:
        $display("LATENCY unknown case %s", name);
    endcase
    $finish;
  end

endmodule
