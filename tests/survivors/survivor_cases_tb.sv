// Decision overflow and reset cases

module survivor_cases_tb;

  localparam logic [7:0] REG_CONTROL    = 8'h00;
  localparam logic [7:0] REG_STATUS     = 8'h04;
  localparam logic [7:0] REG_WINDOW_XY  = 8'h08;
  localparam logic [7:0] REG_WINDOW_T   = 8'h0C;
  localparam logic [7:0] REG_Q_MIN      = 8'h10;
  localparam logic [7:0] REG_Q_MAX      = 8'h14;
  localparam logic [7:0] REG_K_PT       = 8'h18;
  localparam logic [7:0] REG_E_MIN      = 8'h1C;
  localparam logic [7:0] REG_FRAMES     = 8'h20;
  localparam logic [7:0] REG_DROPPED    = 8'h24;
  localparam logic [7:0] REG_PAIRS      = 8'h28;
  localparam logic [7:0] REG_CANDIDATES = 8'h2C;
  localparam logic [7:0] REG_OVERFLOW   = 8'h34;
  localparam int         LIST_ENTRIES   = 16;
  localparam int         GROUPS         = 32;

  real         core_period   = 8.317;
  string       test_name     = "";
  int          errors        = 0;
  longint      core_cycle    = 0;
  logic [7:0]  next_tag      = 8'h10;

  logic        core_clk      = 1'b0;
  logic        core_clock_on = 1'b1;
  logic        fabric_clk    = 1'b0;
  logic        core_rst_n    = 1'b0;
  logic        fabric_rst_n  = 1'b0;
  logic        test_mode     = 1'b0;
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

  logic [15:0] decisions[$];
  logic [15:0] expected[$];

  // The merger reads in every cycle, so that the queue never fills
  vertex_selector dut (
    .core_clk               (core_clk),
    .core_rst_n             (core_rst_n),
    .fabric_clk             (fabric_clk),
    .fabric_rst_n           (fabric_rst_n),
    .test_mode              (test_mode),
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

  survivor_stream #(.WIDTH(64)) u_cluster0 (
    .clk   (core_clk),
    .valid (cluster0_valid),
    .ready (cluster0_ready),
    .last  (cluster0_last),
    .data  (cluster0_data)
  );

  survivor_stream #(.WIDTH(64)) u_cluster1 (
    .clk   (core_clk),
    .valid (cluster1_valid),
    .ready (cluster1_ready),
    .last  (cluster1_last),
    .data  (cluster1_data)
  );

  survivor_stream #(.WIDTH(40)) u_track (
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
    .hrdata_shadow (ahb_hrdata)
  );

  `include "stream_words.svh"

  // The core clock stops low while core_clock_on is 0
  initial begin
    #(0.5);
    forever begin
      if (core_clock_on) begin
        core_clk = 1'b1;
        #(core_period / 2.0);
        core_clk = 1'b0;
        #(core_period / 2.0);
      end else begin
        #(core_period / 2.0);
      end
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

  // Collect the decision words
  always @(posedge core_clk) begin
    core_cycle++;
    if (core_rst_n === 1'b1 && fabric_rst_n === 1'b1) begin
      if ($isunknown(merger_decision_valid))
        fail("merger_decision_valid is unknown");
      else if (merger_decision_valid)
        decisions.push_back(merger_decision);
    end
  end

  function automatic void fail(string message);
    $error("%s FAIL %s", test_name, message);
    errors++;
  endfunction

  function automatic logic [15:0] decision_word(logic [7:0] tag, int count, bit overflow, bit dropped);
    return {1'b0, dropped, 1'b0, overflow, tag[4:0], 7'(count)};
  endfunction

  function automatic string describe(logic [15:0] word);
    return $sformatf("%04h (count %0d, tag %0d, overflow %0d, lost %0d, dropped %0d, input_error %0d)", word,
                     word[6:0], word[11:7], word[12], word[13], word[14], word[15]);
  endfunction

  function automatic logic [7:0] take_tag();
    next_tag++;
    return next_tag - 8'd1;
  endfunction

  // Registers

  task automatic write_register(logic [7:0] addr, logic [31:0] data);
    u_ahb.post(1'b1, addr, 2'b10, 1'b1, 3'd2, data, 1'b0);
    while (!u_ahb.idle())
      @(posedge fabric_clk);
  endtask

  task automatic read_register(logic [7:0] addr, output logic [31:0] value);
    u_ahb.results.delete();
    u_ahb.shadow_results.delete();
    u_ahb.post(1'b1, addr, 2'b10, 1'b0, 3'd2, 32'h0, 1'b1);
    while (u_ahb.results.size() == 0)
      @(posedge fabric_clk);
    value = u_ahb.results.pop_front();
  endtask

  task automatic wait_applied();
    logic [31:0] status;
    for (int attempt = 0; attempt < 400; attempt++) begin
      read_register(REG_STATUS, status);
      if (!status[0] && status[1] && !status[3])
        return;
    end
    $fatal(1, "%s FAIL the configuration set is not applied (STATUS %08h)", test_name, status);
  endtask

  // Open windows and a full-range Q, and clusters of energy 100 near the axis, so that every pair passes
  task automatic configure_open();
    write_register(REG_WINDOW_XY, 32'h0);
    write_register(REG_WINDOW_T, 32'h0);
    write_register(REG_Q_MIN, 32'h0);
    write_register(REG_Q_MAX, 32'h3FFF_FFFF);
    write_register(REG_K_PT, 32'hF_FFFF);
    write_register(REG_E_MIN, 32'h0);
    write_register(REG_CONTROL, 32'd1);
    wait_applied();
  endtask

  // Read a counter until two reads agree, so that the copy has caught up
  task automatic check_counter(logic [7:0] addr, string name, logic [31:0] value_expected);
    logic [31:0] value;
    logic [31:0] earlier;
    for (int round = 0; round < 20; round++) begin
      repeat (40)
        @(posedge fabric_clk);
      earlier = value;
      read_register(addr, value);
      if (round > 0 && earlier === value)
        break;
    end
    if (value !== value_expected)
      fail($sformatf("%s reads %0d, expected %0d", name, value, value_expected));
    else
      $display("%s %s reads %0d as expected", test_name, name, value);
  endtask

  // Frames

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

  // Tracks far from every cluster, arm 0 first
  task automatic push_tracks(int arm0, int arm1, logic [7:0] tag);
    for (int index = 0; index < arm0 + arm1; index++)
      u_track.push(track_word(900, index * 20 - 300, 50, index >= arm0, tag, 0), index == arm0 + arm1 - 1);
    if (arm0 + arm1 == 0)
      u_track.push(track_word(0, 0, 0, 0, tag, 1), 1'b1);
  endtask

  task automatic push_frame(int half0, int half1, int arm0, int arm1, logic [7:0] tag);
    push_clusters(0, half0, tag);
    push_clusters(1, half1, tag);
    push_tracks(arm0, arm1, tag);
  endtask

  function automatic int pairs_of(int clusters);
    int entries;
    entries = clusters < LIST_ENTRIES ? clusters : LIST_ENTRIES;
    return entries * (entries - 1) / 2;
  endfunction

  function automatic int streams_pending();
    return u_cluster0.pending() + u_cluster1.pending() + u_track.pending();
  endfunction

  // Wait for a number of decision words, then a little longer for any word too many
  task automatic wait_decisions(int count, int limit);
    int waited;
    waited = 0;
    while (decisions.size() < count && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    repeat (60)
      @(posedge core_clk);
  endtask

  // Compare the words received with the words expected, in order
  function automatic int compare_decisions(string where);
    int mismatches;
    mismatches = 0;
    for (int index = 0; index < expected.size() || index < decisions.size(); index++) begin
      if (index >= decisions.size()) begin
        fail($sformatf("%s: decision word %0d missing, expected %s", where, index, describe(expected[index])));
        mismatches++;
      end else if (index >= expected.size()) begin
        fail($sformatf("%s: decision word %0d %s is one too many", where, index, describe(decisions[index])));
        mismatches++;
      end else if (decisions[index] !== expected[index]) begin
        fail($sformatf("%s: decision word %0d is %s, expected %s", where, index, describe(decisions[index]),
                       describe(expected[index])));
        mismatches++;
      end
      if (mismatches >= 4)
        break;
    end
    return mismatches;
  endfunction

  task automatic power_up();
    repeat (10)
      @(posedge core_clk);
    #(core_period * 0.3);
    core_rst_n = 1'b1;
    @(posedge fabric_clk);
    fabric_rst_n <= 1'b1;
    configure_open();
  endtask

  // Decision FIFO flags

  // Wait for the expected words, compare them and read the counters that count the same events
  task automatic check_frames(string what, int frames, int dropped, int overflow_total, int pairs);
    wait_decisions(expected.size(), 40000);
    $display("%s %0.1f ns: %0d decision words received, %0d expected, %0d words still queued", test_name,
             $realtime, decisions.size(), expected.size(), streams_pending());
    if (compare_decisions(what) == 0)
      $display("%s every decision word matches", test_name);
    check_counter(REG_FRAMES, "FRAMES", frames);
    check_counter(REG_DROPPED, "DROPPED", dropped);
    check_counter(REG_OVERFLOW, "OVERFLOW", overflow_total);
    check_counter(REG_PAIRS, "PAIRS", pairs);
    check_counter(REG_CANDIDATES, "CANDIDATES", pairs);
  endtask

  // Each group is an overflowing frame (17 to 19 clusters), frames of 0, 1 and 2 clusters whose end
  // tokens follow it closely, and a full list without overflow. Five records a group move every kind
  // of frame through all eight FIFO entries.
  task automatic test_overflow();
    int         sizes[5];
    int         clusters;
    int         frames;
    int         overflow_total;
    int         pairs;
    logic [7:0] tag;

    test_name = "OVERFLOW";
    power_up();
    $display("OVERFLOW %0.1f ns: configured, %0d groups of five frames", $realtime, GROUPS / 2);
    push_frame(0, 0, 0, 0, take_tag());

    frames = 0;
    overflow_total = 0;
    pairs = 0;
    for (int group = 0; group < GROUPS / 2; group++) begin
      sizes = '{LIST_ENTRIES + 1 + group % 3, 0, 1, 2, LIST_ENTRIES};
      foreach (sizes[index]) begin
        clusters = sizes[index];
        tag = take_tag();
        push_frame(clusters, 0, 0, 0, tag);
        expected.push_back(decision_word(tag, pairs_of(clusters), clusters > LIST_ENTRIES, 1'b0));
        frames++;
        pairs += pairs_of(clusters);
        if (clusters > LIST_ENTRIES)
          overflow_total += clusters - LIST_ENTRIES;
      end
    end
    check_frames("overflow frames", frames, 0, overflow_total, pairs);
  endtask

  // Each group is one long frame and two frames that only cluster half 0 sends. The two are
  // dropped while the long frame is still in the lane, so their records wait in the FIFO behind it.
  // Three records a group move every role through all eight FIFO entries, and long frames
  // alternate between overflow (17 to 19 clusters) and a full list without overflow (16).
  task automatic test_drops();
    int         clusters;
    int         overflow_total;
    logic [7:0] tag;
    logic [7:0] lone;

    test_name = "DROPS";
    power_up();
    $display("DROPS %0.1f ns: configured, %0d groups of a long frame and two dropped frames", $realtime, GROUPS);
    push_frame(0, 0, 0, 0, take_tag());

    overflow_total = 0;
    for (int group = 0; group < GROUPS; group++) begin
      clusters = (group % 2 == 0) ? LIST_ENTRIES + 1 + (group / 2) % 3 : LIST_ENTRIES;
      tag = take_tag();
      push_frame(clusters, 0, 0, 0, tag);
      expected.push_back(decision_word(tag, pairs_of(clusters), clusters > LIST_ENTRIES, 1'b0));
      if (clusters > LIST_ENTRIES)
        overflow_total += clusters - LIST_ENTRIES;
      repeat (2) begin
        lone = take_tag();
        push_clusters(0, 1, lone);
        expected.push_back(decision_word(lone, 0, 1'b0, 1'b1));
      end
    end

    // Close with a small frame, which lets the last two drops happen
    tag = take_tag();
    push_frame(2, 0, 0, 0, tag);
    expected.push_back(decision_word(tag, 1, 1'b0, 1'b0));
    check_frames("drops behind long frames", GROUPS + 1, 2 * GROUPS, overflow_total,
                 GROUPS * pairs_of(LIST_ENTRIES) + 1);
  endtask

  // Core reset with frames in flight

  // Assert the core reset with the clocks running, for 10 core cycles
  task automatic functional_reset();
    #(core_period * 0.4);
    core_rst_n = 1'b0;
    u_cluster0.flush();
    u_cluster1.flush();
    u_track.flush();
    repeat (10)
      @(posedge core_clk);
    #(core_period * 0.4);
    core_rst_n = 1'b1;
  endtask

  // In test mode the port reaches the core registers directly, so the reset can act with the core
  // clock stopped. Stop it low after a falling edge, and hold the reset for 10 periods.
  task automatic stopped_clock_reset();
    @(negedge core_clk);
    core_clock_on = 1'b0;
    #(core_period * 0.25);
    core_rst_n = 1'b0;
    u_cluster0.flush();
    u_cluster1.flush();
    u_track.flush();
    #(core_period * 10);
    core_rst_n = 1'b1;
    #(core_period * 0.25);
    core_clock_on = 1'b1;

    // Let the sources drop their words at the first edge, before new ones are queued
    repeat (2)
      @(posedge core_clk);
  endtask

  // Two frames in flight: tracks on both arms with five clusters, then no track with four clusters
  task automatic offer_frames(output logic [15:0] words[2]);
    logic [7:0] tag;
    tag = take_tag();
    push_frame(3, 2, 3, 2, tag);
    words[0] = decision_word(tag, pairs_of(5), 1'b0, 1'b0);
    tag = take_tag();
    push_frame(2, 2, 0, 0, tag);
    words[1] = decision_word(tag, pairs_of(4), 1'b0, 1'b0);
  endtask

  // Measure how long the two frames take to leave without a reset
  task automatic measure_frames(output int cycles);
    logic [15:0] words[2];
    longint      start;

    decisions.delete();
    expected.delete();
    offer_frames(words);
    start = core_cycle;
    expected.push_back(words[0]);
    expected.push_back(words[1]);
    while (decisions.size() < 2 && core_cycle - start < 3000)
      @(posedge core_clk);
    cycles = int'(core_cycle - start);
    wait_decisions(2, 0);
    void'(compare_decisions("frames without a reset"));
  endtask

  // Offer two frames, reset the core after some cycles, then check that the block starts over
  task automatic reset_case(bit stopped, int offset, string mode);
    logic [15:0] words[2];
    string       where;

    decisions.delete();
    expected.delete();
    offer_frames(words);
    repeat (offset)
      @(posedge core_clk);
    if (stopped)
      stopped_clock_reset();
    else
      functional_reset();

    // Check the words that left before the reset
    where = $sformatf("%s, reset %0d cycles after the frames were offered", mode, offset);
    for (int index = 0; index < decisions.size() && index < 2; index++)
      expected.push_back(words[index]);
    void'(compare_decisions($sformatf("%s, before the reset", where)));

    // Every stream discards its first frame after the reset, and the next two must come out whole
    decisions.delete();
    expected.delete();
    push_frame(0, 0, 0, 0, take_tag());
    offer_frames(words);
    expected.push_back(words[0]);
    expected.push_back(words[1]);
    wait_decisions(2, 3000);
    if (streams_pending() > 0)
      fail($sformatf("%s: %0d words still queued on the streams after the reset", where, streams_pending()));
    void'(compare_decisions($sformatf("%s, after the reset", where)));
    decisions.delete();
    expected.delete();

    // Start the next case from empty streams
    if (streams_pending() > 0) begin
      u_cluster0.flush();
      u_cluster1.flush();
      u_track.flush();
      repeat (4)
        @(posedge core_clk);
    end
  endtask

  task automatic test_reset();
    int    window;
    int    errors_before;
    string mode;

    test_name = "RESET";
    power_up();
    push_frame(0, 0, 0, 0, take_tag());
    measure_frames(window);
    $display("RESET %0.1f ns: both decision words %0d cycles after the frames were offered", $realtime, window);
    window += 2;

    // Sweep the reset over every cycle from the frames' offer to their last decision word
    for (int pass = 0; pass < 2; pass++) begin
      mode = pass == 0 ? "functional mode" : "test mode with the core clock stopped";
      @(negedge core_clk);
      test_mode = pass[0];
      errors_before = errors;
      for (int offset = 0; offset <= window; offset++)
        reset_case(pass[0], offset, mode);
      $display("RESET %0.1f ns: %0d resets in %s, %0d errors", $realtime, window + 1, mode,
               errors - errors_before);
      check_counter(REG_FRAMES, "FRAMES", 2);
      check_counter(REG_DROPPED, "DROPPED", 0);
    end
  endtask

  // Stale state after a reset

  // Count the resets that start while each of these control registers is set
  bit          sample_resets = 1'b0;
  int          resets_seen   = 0;
  int          bound_set     = 0;
  int          write_set     = 0;
  int          end_set       = 0;

  always @(negedge core_rst_n) begin
    if (sample_resets) begin
      resets_seen++;
      bound_set += int'(dut.u_front_end.u_veto.bound_valid === 1'b1);
      write_set += int'(dut.u_front_end.u_track_file.write_enable0 === 1'b1);
      end_set += int'(dut.g_lane[0].u_lane.stage8_end_valid === 1'b1);
    end
  end

  // Place the n-th cluster or track of a frame at one of 21 spots near the axis
  function automatic logic [63:0] cluster_at(int spot, logic [7:0] tag);
    return cluster_word(spot % 7 - 3, spot / 7 - 1, 100, 100, tag, 0);
  endfunction

  function automatic logic [39:0] track_at(int spot, bit arm, logic [7:0] tag);
    return track_word(spot % 7 - 3, spot / 7 - 1, 100, arm, tag, 0);
  endfunction

  // Clusters on spots first0.. and first1.., and tracks on the spots of some of them
  task automatic push_spots(int first0, int count0, int first1, int count1, int tracks0[$], int tracks1[$],
                            logic [7:0] tag);
    for (int index = 0; index < count0; index++)
      u_cluster0.push(cluster_at(first0 + index, tag), index == count0 - 1);
    for (int index = 0; index < count1; index++)
      u_cluster1.push(cluster_at(first1 + index, tag), index == count1 - 1);
    foreach (tracks0[index])
      u_track.push(track_at(tracks0[index], 1'b0, tag), tracks1.size() == 0 && index == tracks0.size() - 1);
    foreach (tracks1[index])
      u_track.push(track_at(tracks1[index], 1'b1, tag), index == tracks1.size() - 1);
    if (tracks0.size() + tracks1.size() == 0)
      u_track.push(track_word(0, 0, 0, 0, tag, 1), 1'b1);
  endtask

  // Two frames whose tracks veto some of their clusters, or the same clusters without tracks. A track
  // or cluster left over from the vetoed pair would change the count of the clean pair.
  task automatic offer_spots(bit vetoed, output logic [15:0] words[2]);
    logic [7:0] tag;
    tag = take_tag();
    if (vetoed)
      push_spots(0, 6, 6, 4, '{0, 1, 2}, '{6}, tag);
    else
      push_spots(0, 6, 6, 4, '{}, '{}, tag);
    words[0] = decision_word(tag, pairs_of(vetoed ? 6 : 10), 1'b0, 1'b0);
    tag = take_tag();
    if (vetoed)
      push_spots(10, 4, 14, 2, '{10}, '{15}, tag);
    else
      push_spots(10, 4, 14, 2, '{}, '{}, tag);
    words[1] = decision_word(tag, pairs_of(vetoed ? 4 : 6), 1'b0, 1'b0);
  endtask

  // Offer the vetoed frames, reset the core after some cycles, then check the clean frames
  task automatic stale_case(bit stopped, int offset, string mode);
    logic [15:0] words[2];
    string       where;

    decisions.delete();
    expected.delete();
    offer_spots(1'b1, words);
    repeat (offset)
      @(posedge core_clk);
    if (stopped)
      stopped_clock_reset();
    else
      functional_reset();

    // Check the words that left before the reset
    where = $sformatf("%s, reset %0d cycles after the vetoed frames were offered", mode, offset);
    for (int index = 0; index < decisions.size() && index < 2; index++)
      expected.push_back(words[index]);
    void'(compare_decisions($sformatf("%s, before the reset", where)));

    // Discard a frame on every stream, then send the clean frames
    decisions.delete();
    expected.delete();
    push_frame(0, 0, 0, 0, take_tag());
    offer_spots(1'b0, words);
    expected.push_back(words[0]);
    expected.push_back(words[1]);
    wait_decisions(2, 3000);
    if (streams_pending() > 0)
      fail($sformatf("%s: %0d words still queued on the streams after the reset", where, streams_pending()));
    void'(compare_decisions($sformatf("%s, after the reset", where)));
    decisions.delete();
    expected.delete();

    // Start the next case from empty streams
    if (streams_pending() > 0) begin
      u_cluster0.flush();
      u_cluster1.flush();
      u_track.flush();
      repeat (4)
        @(posedge core_clk);
    end
  endtask

  task automatic test_stale();
    logic [15:0] words[2];
    int          window;
    int          errors_before;
    longint      start;
    string       mode;

    test_name = "STALE";
    power_up();
    push_frame(0, 0, 0, 0, take_tag());

    // Measure how long the vetoed frames take to leave without a reset
    offer_spots(1'b1, words);
    start = core_cycle;
    expected.push_back(words[0]);
    expected.push_back(words[1]);
    while (decisions.size() < 2 && core_cycle - start < 3000)
      @(posedge core_clk);
    window = int'(core_cycle - start) + 2;
    wait_decisions(2, 0);
    void'(compare_decisions("vetoed frames without a reset"));
    $display("STALE %0.1f ns: both decision words %0d cycles after the vetoed frames were offered", $realtime,
             window - 2);

    // Sweep the reset over every cycle of the two frames, in both modes
    for (int pass = 0; pass < 2; pass++) begin
      mode = pass == 0 ? "functional mode" : "test mode with the core clock stopped";
      @(negedge core_clk);
      test_mode = pass[0];
      errors_before = errors;
      resets_seen = 0;
      bound_set = 0;
      write_set = 0;
      end_set = 0;
      sample_resets = 1'b1;
      for (int offset = 0; offset <= window; offset++)
        stale_case(pass[0], offset, mode);
      sample_resets = 1'b0;
      $display("STALE %0.1f ns: %0d resets in %s, %0d errors; bound_valid set at %0d of them, write_enable0 at %0d, stage8_end_valid at %0d",
               $realtime, resets_seen, mode, errors - errors_before, bound_set, write_set, end_set);
      if (bound_set == 0 || write_set == 0 || end_set == 0)
        fail($sformatf("%s: the sweep never reset the core while each control register was set", mode));
      check_counter(REG_FRAMES, "FRAMES", 2);
      check_counter(REG_DROPPED, "DROPPED", 0);
      check_counter(REG_PAIRS, "PAIRS", pairs_of(10) + pairs_of(6));
      check_counter(REG_CANDIDATES, "CANDIDATES", pairs_of(10) + pairs_of(6));
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      $fatal(1, "SURVIVOR FAIL no +test= given");
    void'($value$plusargs("period_ns=%f", core_period));
    $display("SURVIVOR %s at a core clock period of %0.3f ns", test_name, core_period);
    case (test_name)
      "overflow": test_overflow();
      "drops":    test_drops();
      "reset":    test_reset();
      "stale":    test_stale();
      default:    $fatal(1, "SURVIVOR FAIL unknown test %s", test_name);
    endcase
    if (errors > 0)
      $fatal(1, "SURVIVOR FAIL %s: %0d errors", test_name, errors);
    $display("SURVIVOR PASS %s at %0.1f ns", test_name, $realtime);
    $finish;
  end

  initial begin
    #(1.0e7);
    $fatal(1, "SURVIVOR FAIL %s: time-out at %0.1f ns", test_name, $realtime);
  end

endmodule
