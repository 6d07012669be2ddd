// Counter wrap on both releases

module counter_wrap_tb;

  localparam int         COUNTERS     = 7;
  localparam logic [7:0] REG_CONTROL  = 8'h00;
  localparam logic [7:0] REG_STATUS   = 8'h04;
  localparam logic [7:0] REG_COUNTERS = 8'h20;

  real         core_period = 8.317;
  string       names[COUNTERS] = '{"FRAMES", "DROPPED", "PAIRS", "CANDIDATES", "LOST", "OVERFLOW", "ERRORS"};
  // Events of run_events: 624 pairs all pass, and the queue keeps 512 of them without merger reads
  int          predicted[COUNTERS] = '{15, 3, 624, 512, 112, 3, 3};
  logic [31:0] events[COUNTERS];
  longint      decisions = 0;
  longint      decisions_first;
  int          failures  = 0;

  logic        core_clk     = 1'b0;
  logic        fabric_clk   = 1'b0;
  logic        core_rst_n   = 1'b0;
  logic        fabric_rst_n = 1'b0;
  logic [7:0]  scan_out;

  logic        cluster0_valid;
  logic        cluster0_ready;
  logic        cluster0_last;
  logic [63:0] cluster0_data;
  logic        cluster1_valid;
  logic        cluster1_ready;
  logic        cluster1_last;
  logic [63:0] cluster1_data;
  logic        track_valid;
  logic        track_ready;
  logic        track_last;
  logic [39:0] track_bus;

  logic [63:0] merger_candidate;
  logic        merger_candidate_valid;
  logic [15:0] merger_decision;
  logic        merger_decision_valid;

  logic        ahb_hsel;
  logic [7:0]  ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;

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
    .merger_read            (1'b0),
    .merger_candidate       (merger_candidate),
    .merger_candidate_valid (merger_candidate_valid),
    .merger_decision        (merger_decision),
    .merger_decision_valid  (merger_decision_valid),
    .ahb_hsel               (ahb_hsel),
    .ahb_haddr              (ahb_haddr),
    .ahb_htrans             (ahb_htrans),
    .ahb_hwrite             (ahb_hwrite),
    .ahb_hsize              (ahb_hsize),
    .ahb_hwdata             (ahb_hwdata),
    .ahb_hready             (ahb_hready),
    .ahb_hreadyout          (ahb_hreadyout),
    .ahb_hrdata             (ahb_hrdata),
    .ahb_hresp              (ahb_hresp)
  );

  random_stream #(.WIDTH(64)) u_cluster0 (
    .clk   (core_clk),
    .valid (cluster0_valid),
    .ready (cluster0_ready),
    .last  (cluster0_last),
    .data  (cluster0_data)
  );

  random_stream #(.WIDTH(64)) u_cluster1 (
    .clk   (core_clk),
    .valid (cluster1_valid),
    .ready (cluster1_ready),
    .last  (cluster1_last),
    .data  (cluster1_data)
  );

  random_stream #(.WIDTH(40)) u_track (
    .clk   (core_clk),
    .valid (track_valid),
    .ready (track_ready),
    .last  (track_last),
    .data  (track_bus)
  );

  ahb_source u_ahb (
    .clk           (fabric_clk),
    .rst_n         (fabric_rst_n),
    .hsel          (ahb_hsel),
    .haddr         (ahb_haddr),
    .htrans        (ahb_htrans),
    .hwrite        (ahb_hwrite),
    .hsize         (ahb_hsize),
    .hwdata        (ahb_hwdata),
    .hready        (ahb_hready),
    .hrdata        (ahb_hrdata),
    .hrdata_shadow (dut.low_power.ahb_hrdata)
  );

  `include "stream_words.svh"
  `include "counter_deposit.svh"

  initial begin
    #(0.5);
    forever begin
      core_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
      #(core_period / 2.0);
    end
  end

  initial begin
    #(3.0);
    forever begin
      fabric_clk = 1'b1;
      #10.0;
      fabric_clk = 1'b0;
      #10.0;
    end
  end

  always @(posedge core_clk)
    if (merger_decision_valid === 1'b1)
      decisions++;

  // Registers

  task automatic write_register(logic [7:0] addr, logic [31:0] data);
    u_ahb.post(1'b1, addr, 2'b10, 1'b1, 3'd2, data, 1'b0);
    while (!u_ahb.idle())
      @(posedge fabric_clk);
  endtask

  task automatic read_register(logic [7:0] addr, output logic [31:0] reference, output logic [31:0] low_power);
    u_ahb.results.delete();
    u_ahb.shadow_results.delete();
    u_ahb.post(1'b1, addr, 2'b10, 1'b0, 3'd2, 32'h0, 1'b1);
    while (u_ahb.results.size() == 0)
      @(posedge fabric_clk);
    reference = u_ahb.results.pop_front();
    low_power = u_ahb.shadow_results.pop_front();
  endtask

  task automatic wait_applied();
    logic [31:0] status;
    logic [31:0] ignored;
    for (int attempt = 0; attempt < 400; attempt++) begin
      read_register(REG_STATUS, status, ignored);
      if (!status[0] && status[1] && !status[3])
        return;
    end
    $fatal(1, "WRAP FAIL: the configuration set is not applied (STATUS %08h)", status);
  endtask

  // Read all counters until two rounds agree, so that the snapshot has caught up
  task automatic read_counters(output logic [31:0] reference[COUNTERS], output logic [31:0] low_power[COUNTERS]);
    logic [31:0] earlier[COUNTERS];
    for (int round = 0; round < 20; round++) begin
      earlier = reference;
      repeat (40)
        @(posedge fabric_clk);
      for (int index = 0; index < COUNTERS; index++)
        read_register(REG_COUNTERS + 8'(4 * index), reference[index], low_power[index]);
      if (round > 0 && earlier == reference)
        return;
    end
    $fatal(1, "WRAP FAIL: the counter registers do not settle");
  endtask

  // Frames

  // Clusters of energy 100 within 3 units of the axis give S = 0, so every pair passes an open window
  task automatic push_clusters(int half, int count, logic [7:0] tag);
    logic [63:0] word;
    for (int index = 0; index < count; index++) begin
      word = cluster_word(index % 7 - 3, index / 7 - 1, 100, 100, tag, 0);
      if (half == 0)
        u_cluster0.push(word, index == count - 1);
      else
        u_cluster1.push(word, index == count - 1);
    end
    if (count == 0) begin
      if (half == 0)
        u_cluster0.push(cluster_word(0, 0, 0, 0, tag, 1), 1'b1);
      else
        u_cluster1.push(cluster_word(0, 0, 0, 0, tag, 1), 1'b1);
    end
  endtask

  // Tracks far from every cluster
  task automatic push_tracks(int count, logic [7:0] tag);
    for (int index = 0; index < count; index++)
      u_track.push(track_word(900, index * 20 - 300, 50, index % 2, tag, 0), index == count - 1);
    if (count == 0)
      u_track.push(track_word(0, 0, 0, 0, tag, 1), 1'b1);
  endtask

  task automatic push_frame(int half0, int half1, int tracks, logic [7:0] tag);
    push_clusters(0, half0, tag);
    push_clusters(1, half1, tag);
    push_tracks(tracks, tag);
  endtask

  // Every counter gets events, and no merger read empties the 512-entry queue
  task automatic run_events();
    logic [7:0] tag;
    longint     quiet;

    // Give every stream a frame to discard after the reset
    tag = 8'h40;
    push_frame(0, 0, 0, tag - 1);

    // Plain frames of three pairs
    repeat (4) begin
      push_frame(2, 1, 0, tag);
      tag++;
    end

    // Frames that the track stream misses
    repeat (3) begin
      push_clusters(0, 1, tag);
      push_clusters(1, 0, tag);
      tag++;
      push_frame(2, 1, 0, tag);
      tag++;
    end

    // Too many tracks
    repeat (3) begin
      push_frame(2, 0, 17, tag);
      tag++;
    end

    // List overflow, then full lists until the queue overflows
    push_frame(19, 0, 0, tag);
    tag++;
    repeat (4) begin
      push_frame(16, 0, 0, tag);
      tag++;
    end

    // Wait until the streams are empty and the decision words stop
    quiet = 0;
    while (quiet < 3000) begin
      @(posedge core_clk);
      quiet = (u_cluster0.pending() + u_cluster1.pending() + u_track.pending() > 0 || merger_decision_valid === 1'b1)
              ? 0 : quiet + 1;
    end
  endtask

  task automatic core_reset();
    @(posedge core_clk);
    #(core_period * 0.4);
    core_rst_n = 1'b0;
    #(core_period * 10);
    core_rst_n = 1'b1;
    repeat (6)
      @(posedge core_clk);
    @(negedge core_clk);
  endtask

  // One run of the events from a preset low half of every counter
  task automatic wrap_run(string title, logic [31:0] short_of_wrap[COUNTERS]);
    logic [31:0] reference[COUNTERS];
    logic [31:0] low_power[COUNTERS];
    logic [31:0] expected;
    longint      decisions_before;

    // Preset away from the clock edge, so that no register update of the edge overwrites it
    core_reset();
    for (int index = 0; index < COUNTERS; index++)
      deposit(index, 16'(32'h1_0000 - short_of_wrap[index]));
    $display("WRAP %0.1f ns: %s, low halves preset to 2^16 minus %0d %0d %0d %0d %0d %0d %0d", $realtime, title,
             short_of_wrap[0], short_of_wrap[1], short_of_wrap[2], short_of_wrap[3], short_of_wrap[4],
             short_of_wrap[5], short_of_wrap[6]);
    wait_applied();
    decisions_before = decisions;
    run_events();
    read_counters(reference, low_power);
    for (int index = 0; index < COUNTERS; index++) begin
      expected = 32'h1_0000 - short_of_wrap[index] + events[index];
      if (reference[index] === expected && low_power[index] === expected) begin
        $display("WRAP %s, %s: 1.2 %08h, 1.2L %08h, expected %08h", title, names[index], reference[index],
                 low_power[index], expected);
      end else begin
        $error("WRAP FAIL %s, %s: 1.2 %08h, 1.2L %08h, expected %08h", title, names[index], reference[index],
               low_power[index], expected);
        failures++;
      end
    end
    if (decisions - decisions_before != decisions_first) begin
      $error("WRAP FAIL %s: %0d decision words, the first run gave %0d", title, decisions - decisions_before,
             decisions_first);
      failures++;
    end
  endtask

  initial begin
    logic [31:0] reference[COUNTERS];
    logic [31:0] low_power[COUNTERS];
    logic [31:0] at_last_event[COUNTERS];
    logic [31:0] at_half[COUNTERS];
    logic [31:0] at_third[COUNTERS];

    u_cluster0.seed(64'h51, 10);
    u_cluster1.seed(64'h52, 10);
    u_track.seed(64'h53, 10);
    u_ahb.seed(64'h54);

    // Reset both domains and apply an open set
    repeat (10)
      @(posedge core_clk);
    #(core_period * 0.3);
    core_rst_n = 1'b1;
    @(posedge fabric_clk);
    fabric_rst_n <= 1'b1;
    write_register(8'h08, 32'h0);
    write_register(8'h0C, 32'h0);
    write_register(8'h18, 32'hFFFFF);
    write_register(REG_CONTROL, 32'd1);
    wait_applied();

    // Count the events from zero
    run_events();
    decisions_first = decisions;
    read_counters(reference, low_power);
    for (int index = 0; index < COUNTERS; index++) begin
      $display("WRAP events of %s: 1.2 %0d, 1.2L %0d", names[index], reference[index], low_power[index]);
      if (reference[index] !== predicted[index] || low_power[index] !== predicted[index])
        $fatal(1, "WRAP FAIL: %s counts %0d and %0d events, expected %0d", names[index], reference[index],
               low_power[index], predicted[index]);
      events[index] = reference[index];
      at_last_event[index] = events[index];
      at_half[index] = (events[index] + 1) / 2;
      at_third[index] = 3;
    end
    $display("WRAP %0.1f ns: %0d decision words in the first run", $realtime, decisions_first);

    // Wrap at each counter's last event, in the middle of its events and at its third event
    wrap_run("last event", at_last_event);
    wrap_run("half way", at_half);
    wrap_run("third event", at_third);

    if (failures > 0)
      $fatal(1, "WRAP FAIL: %0d counter values differ from the expected ones", failures);
    $display("WRAP PASS: every counter wrapped its low half in each run and read as expected on both releases");
    $finish;
  end

  initial begin
    #(2.0e6);
    $fatal(1, "WRAP FAIL: time-out at %0.1f ns", $realtime);
  end

endmodule
