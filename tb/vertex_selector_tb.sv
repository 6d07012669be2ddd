// Vertex selector testbench

module vertex_selector_tb;

  import vs_pkg::*;
  import vs_tb_pkg::*;

  localparam int CASE_WORDS = 16384;

  // Clocks and resets
  real         core_period   = 8.317;
  real         fabric_period = 20.0;
  logic        core_clk      = 0;
  logic        fabric_clk    = 0;
  logic        core_rst_n    = 1;
  logic        fabric_rst_n;

  // Streams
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
  logic [7:0]  track_tag;
  logic [31:0] track_data;

  // Merger
  logic        merger_read;
  logic [63:0] merger_candidate;
  logic        merger_candidate_valid;
  logic [15:0] merger_decision;
  logic        merger_decision_valid;

  // AHB-Lite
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
  logic [7:0]  scan_out;

  // Run settings
  string       test_name      = "smoke";
  int unsigned seed           = 1;
  real         watchdog_ns    = 2.0e6;
  logic [7:0]  next_tag       = 8'd1;
  bit          traffic_on     = 0;
  int          traffic_frames = 0;

  config_t     set_a;
  config_t     set_b;
  config_t     set_b_late;
  config_t     set_o;
  config_t     set_n;
  config_t     set_open;

  // Case files
  logic [31:0] case_counts[5];
  logic [31:0] case_settings[5];
  logic [31:0] case_counters[COUNTER_COUNT];
  logic [67:0] case_cluster0[CASE_WORDS];
  logic [67:0] case_cluster1[CASE_WORDS];
  logic [43:0] case_track[CASE_WORDS];
  logic [63:0] case_candidates[CASE_WORDS];
  logic [15:0] case_decisions[CASE_WORDS];

  logic [31:0] counter_values[COUNTER_COUNT];
  string       counter_names[COUNTER_COUNT] = '{"FRAMES", "DROPPED", "PAIRS", "CANDIDATES", "LOST", "OVERFLOW",
                                                "ERRORS"};

  assign track_tag  = track_bus[39:32];
  assign track_data = track_bus[31:0];

  // Core clock
  initial begin
    real high_time;
    if ($value$plusargs("period_ns=%f", core_period))
      $display("BENCH core clock period %0.3f ns", core_period);
    high_time = $floor(core_period * 500.0) / 1000.0;
    #(0.5);
    forever begin
      core_clk = 1;
      #(high_time);
      core_clk = 0;
      #(core_period - high_time);
    end
  end

  // Fabric clock, started at a random phase to the core clock
  initial begin
    int unsigned phase_seed;
    phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    #(1.0 + (phase_seed % 19));
    forever begin
      fabric_clk = 1;
      #(fabric_period / 2.0);
      fabric_clk = 0;
      #(fabric_period / 2.0);
    end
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
    .track_tag              (track_tag),
    .track_data             (track_data),
    .merger_read            (merger_read),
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

  vs_stream_driver #(.WIDTH(64)) u_cluster0 (
    .clk   (core_clk),
    .valid (cluster0_valid),
    .ready (cluster0_ready),
    .last  (cluster0_last),
    .data  (cluster0_data)
  );

  vs_stream_driver #(.WIDTH(64)) u_cluster1 (
    .clk   (core_clk),
    .valid (cluster1_valid),
    .ready (cluster1_ready),
    .last  (cluster1_last),
    .data  (cluster1_data)
  );

  vs_stream_driver #(.WIDTH(40)) u_track (
    .clk   (core_clk),
    .valid (track_valid),
    .ready (track_ready),
    .last  (track_last),
    .data  (track_bus)
  );

  vs_merger_driver u_merger (
    .clk  (core_clk),
    .read (merger_read)
  );

  vs_ahb_master u_ahb (
    .clk       (fabric_clk),
    .rst_n     (fabric_rst_n),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hrdata    (ahb_hrdata),
    .hresp     (ahb_hresp)
  );

  vs_scoreboard u_sb (
    .core_clk               (core_clk),
    .core_rst_n             (core_rst_n),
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
    .track_tag              (track_tag),
    .track_data             (track_data),
    .merger_read            (merger_read),
    .merger_candidate       (merger_candidate),
    .merger_candidate_valid (merger_candidate_valid),
    .merger_decision        (merger_decision),
    .merger_decision_valid  (merger_decision_valid)
  );

  // Clock cycles and reset pulses

  task automatic core_cycles(int count);
    repeat (count)
      @(posedge core_clk);
  endtask

  task automatic fabric_cycles(int count);
    repeat (count)
      @(posedge fabric_clk);
  endtask

  function automatic real reset_length_ns();
    return (8.0 * core_period > 4.0 * fabric_period) ? 8.0 * core_period : 4.0 * fabric_period;
  endfunction

  function automatic real random_phase();
    return random_range(10, 90) / 100.0;
  endfunction

  function automatic int fabric_reset_cycles();
    int cycles;
    cycles = 4;
    while (cycles * fabric_period < 8.0 * core_period)
      cycles++;
    return cycles;
  endfunction

  // Assert the core reset for the minimum length, at the given fraction of a
  // clock period after a rising edge so that no edge sees it change
  task automatic pulse_core_reset(real phase);
    @(posedge core_clk);
    #(core_period * phase);
    core_rst_n = 0;
    #(reset_length_ns());
    core_rst_n = 1;
  endtask

  // Assert both resets together for the minimum length
  task automatic pulse_both_resets();
    @(negedge fabric_clk);
    u_ahb.start_reset(fabric_reset_cycles());
    @(posedge fabric_clk);
    #(0.3);
    core_rst_n = 0;
    #(reset_length_ns());
    core_rst_n = 1;
    while (u_ahb.in_reset())
      @(posedge fabric_clk);
  endtask

  // Register access

  task automatic check_register(logic [7:0] addr, logic [31:0] expected, string what);
    logic [31:0] value;
    u_ahb.read(addr, value);
    if (value !== expected)
      bench_error($sformatf("%s: register 0x%02h reads %08h, expected %08h", what, addr, value, expected));
  endtask

  task automatic write_config(config_t settings);
    void'(u_ahb.post_write(REG_WINDOW_XY, window_xy_register(settings)));
    void'(u_ahb.post_write(REG_WINDOW_T, {24'd0, settings.window_t}));
    void'(u_ahb.post_write(REG_Q_MIN, {2'd0, settings.q_min}));
    void'(u_ahb.post_write(REG_Q_MAX, {2'd0, settings.q_max}));
    u_ahb.write(REG_K_PT, {12'd0, settings.k_pt});
  endtask

  task automatic wait_not_busy(string what);
    logic [31:0] status;
    for (int attempt = 0; attempt < 500; attempt++) begin
      u_ahb.read(REG_STATUS, status);
      if (!status[STATUS_BUSY])
        return;
    end
    bench_error($sformatf("%s: STATUS.busy stays set", what));
  endtask

  // Poll STATUS until the set in flight is applied
  task automatic wait_applied(string what);
    logic [31:0] status;
    for (int attempt = 0; attempt < 500; attempt++) begin
      u_ahb.read(REG_STATUS, status);
      if (status[STATUS_BUSY] && status[STATUS_APPLIED])
        bench_error($sformatf("%s: STATUS %08h has busy and applied both set", what, status));
      if (!status[STATUS_BUSY]) begin
        if (!status[STATUS_APPLIED])
          bench_error($sformatf("%s: STATUS %08h, busy fell without applied", what, status));
        return;
      end
    end
    bench_error($sformatf("%s: configuration set not applied", what));
  endtask

  task automatic apply_config(config_t settings, string what);
    wait_not_busy(what);
    write_config(settings);
    u_ahb.write(REG_CONTROL, 32'd1);
    u_sb.add_epoch(settings);
    wait_applied(what);
  endtask

  // Apply a set while the block is idle, so every later frame must use it
  task automatic configure(config_t settings, string what, bit quiet = 0);
    logic [31:0] status;
    if (!u_sb.idle())
      bench_error($sformatf("%s: configuration applied while frames are open", what));
    apply_config(settings, what);
    u_sb.commit_epoch();
    u_ahb.read(REG_STATUS, status);
    if (status[STATUS_CORE_WAITING])
      bench_error($sformatf("%s: STATUS %08h shows core_waiting after the set was applied", what, status));
    if (!quiet)
      $display("BENCH %0.0f ns: %s set applied, %s", $realtime, what, config_text(settings));
  endtask

  task automatic read_counters();
    int ids[COUNTER_COUNT];
    foreach (ids[index])
      ids[index] = u_ahb.post_read(REG_FRAMES + 8'(4 * index));
    u_ahb.wait_for(ids[COUNTER_COUNT - 1]);
    foreach (ids[index])
      counter_values[index] = u_ahb.result(ids[index]);
  endtask

  // Compare the counters with the scoreboard once the copy has been renewed
  task automatic check_counters(string what);
    fabric_cycles(40);
    read_counters();
    foreach (counter_values[index])
      if (u_sb.counter_spread(index) == 0 && counter_values[index] !== u_sb.expected_counter(index))
        bench_error($sformatf("%s: %s reads %0d, expected %0d", what, counter_names[index], counter_values[index],
                              u_sb.expected_counter(index)));
      else if ($isunknown(counter_values[index]) || counter_values[index] < u_sb.expected_counter(index) ||
               longint'(counter_values[index]) > longint'(u_sb.expected_counter(index)) + u_sb.counter_spread(index))
        bench_error($sformatf("%s: %s reads %0d, expected %0d to %0d", what, counter_names[index],
                              counter_values[index], u_sb.expected_counter(index),
                              longint'(u_sb.expected_counter(index)) + u_sb.counter_spread(index)));
    $display("BENCH %0.0f ns: %s counters FRAMES %0d DROPPED %0d PAIRS %0d CANDIDATES %0d LOST %0d OVERFLOW %0d ERRORS %0d",
             $realtime, what, counter_values[0], counter_values[1], counter_values[2], counter_values[3],
             counter_values[4], counter_values[5], counter_values[6]);
  endtask

  // Stream traffic

  // Give a word after the first of its frame a random tag when mixed_tags is set
  function automatic logic [7:0] word_tag(logic [7:0] tag, int index, bit mixed_tags);
    return (mixed_tags && index > 0) ? 8'(random_word()) : tag;
  endfunction

  function automatic logic [63:0] cluster_with_tag(logic [63:0] word, int index, bit mixed_tags);
    word[CLUSTER_TAG_LSB +: TAG_WIDTH] = word_tag(word[CLUSTER_TAG_LSB +: TAG_WIDTH], index, mixed_tags);
    return word;
  endfunction

  function automatic void send_frame(vs_stimulus frame, logic [2:0] mask, bit mixed_tags = 0);
    if (mask[0]) begin
      if (frame.half0.size() == 0)
        u_cluster0.push(cluster_word(0, 0, 0, 0, frame.tag, 1), 1);
      foreach (frame.half0[index])
        u_cluster0.push(cluster_with_tag(frame.half0[index], index, mixed_tags), index == frame.half0.size() - 1);
    end
    if (mask[1]) begin
      if (frame.half1.size() == 0)
        u_cluster1.push(cluster_word(0, 0, 0, 0, frame.tag, 1), 1);
      foreach (frame.half1[index])
        u_cluster1.push(cluster_with_tag(frame.half1[index], index, mixed_tags), index == frame.half1.size() - 1);
    end
    if (mask[2]) begin
      if (frame.tracks.size() == 0)
        u_track.push({frame.tag, track_word(0, 0, 0, 0, 1)}, 1);
      foreach (frame.tracks[index])
        u_track.push({word_tag(frame.tag, index, mixed_tags), frame.tracks[index]},
                     index == frame.tracks.size() - 1);
    end
  endfunction

  function automatic logic [7:0] take_tag();
    next_tag++;
    return next_tag - 8'd1;
  endfunction

  // Give each stream one empty frame for the core to discard after its reset
  function automatic void send_flush();
    vs_stimulus frame;
    frame = new(8'hFF);
    send_frame(frame, 3'b111);
  endfunction

  function automatic int stream_pending(int stream);
    case (stream)
      0:       return u_cluster0.pending();
      1:       return u_cluster1.pending();
      default: return u_track.pending();
    endcase
  endfunction

  // Words that send_frame puts on one stream, with the empty word of a frame that has none
  function automatic int frame_words(vs_stimulus frame, int stream);
    int count;
    case (stream)
      0:       count = frame.half0.size();
      1:       count = frame.half1.size();
      default: count = frame.tracks.size();
    endcase
    return (count == 0) ? 1 : count;
  endfunction

  function automatic bit streams_empty();
    return u_cluster0.pending() == 0 && u_cluster1.pending() == 0 && u_track.pending() == 0;
  endfunction

  function automatic void set_stream_gaps(int percent, int longest);
    u_cluster0.set_gaps(percent, longest);
    u_cluster1.set_gaps(percent, longest);
    u_track.set_gaps(percent, longest);
  endfunction

  // Hold back one stream by up to the given number of cycles
  function automatic void set_stream_skew(int longest);
    int lagging;
    lagging = random_range(0, 2);
    u_cluster0.hold_cycles = (lagging == 0) ? random_range(longest / 2, longest) : random_range(0, 20);
    u_cluster1.hold_cycles = (lagging == 1) ? random_range(longest / 2, longest) : random_range(0, 20);
    u_track.hold_cycles    = (lagging == 2) ? random_range(longest / 2, longest) : random_range(0, 20);
  endfunction

  task automatic wait_idle(int limit, string what);
    int quiet;
    quiet = 0;
    for (int count = 0; count < limit; count++) begin
      @(posedge core_clk);
      if (streams_empty() && u_sb.idle())
        quiet++;
      else
        quiet = 0;
      if (quiet == 16)
        return;
    end
    bench_error($sformatf("%s: not idle after %0d cycles, %s", what, limit, u_sb.pending_text()));
  endtask

  task automatic wait_decided(int limit, string what);
    for (int count = 0; count < limit; count++) begin
      @(posedge core_clk);
      if (streams_empty() && u_sb.all_decided())
        return;
    end
    bench_error($sformatf("%s: decisions missing after %0d cycles, %s", what, limit, u_sb.pending_text()));
  endtask

  // Random frames at a fixed spacing while traffic_on is set
  task automatic background_traffic(int spacing, int max_half, int max_tracks);
    traffic_frames = 0;
    while (traffic_on) begin
      send_frame(vs_stimulus::random_frame(take_tag(), max_half, max_tracks), 3'b111);
      traffic_frames++;
      core_cycles(random_range(spacing / 2, spacing));
    end
  endtask

  // Case files

  function automatic bit load_case(string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    foreach (case_counts[index])
      case_counts[index] = '1;
    foreach (case_settings[index])
      case_settings[index] = '1;
    foreach (case_counters[index])
      case_counters[index] = '1;
    $readmemh({folder, "counts.hex"}, case_counts);
    $readmemh({folder, "config.hex"}, case_settings);
    $readmemh({folder, "counters.hex"}, case_counters);
    if (case_counts[4] === '1 || case_settings[4] === '1 || case_counters[COUNTER_COUNT - 1] === '1) begin
      bench_error($sformatf("case %s: counts, config or counters file missing or short", name));
      return 0;
    end
    foreach (case_counts[index])
      if (case_counts[index] > CASE_WORDS) begin
        bench_error($sformatf("case %s: %0d words in file %0d exceed the bench limit", name, case_counts[index],
                              index));
        return 0;
      end

    // Mark the last word of each file so that a missing or short file shows
    if (case_counts[0] > 0)
      case_cluster0[case_counts[0] - 1] = '1;
    if (case_counts[1] > 0)
      case_cluster1[case_counts[1] - 1] = '1;
    if (case_counts[2] > 0)
      case_track[case_counts[2] - 1] = '1;
    if (case_counts[3] > 0)
      case_candidates[case_counts[3] - 1] = '1;
    if (case_counts[4] > 0)
      case_decisions[case_counts[4] - 1] = '1;
    if (case_counts[0] > 0)
      $readmemh({folder, "cluster0.hex"}, case_cluster0);
    if (case_counts[1] > 0)
      $readmemh({folder, "cluster1.hex"}, case_cluster1);
    if (case_counts[2] > 0)
      $readmemh({folder, "track.hex"}, case_track);
    if (case_counts[3] > 0)
      $readmemh({folder, "candidates.hex"}, case_candidates);
    if (case_counts[4] > 0)
      $readmemh({folder, "decisions.hex"}, case_decisions);
    if ((case_counts[0] > 0 && case_cluster0[case_counts[0] - 1] === '1) ||
        (case_counts[1] > 0 && case_cluster1[case_counts[1] - 1] === '1) ||
        (case_counts[2] > 0 && case_track[case_counts[2] - 1] === '1) ||
        (case_counts[3] > 0 && case_candidates[case_counts[3] - 1] === '1) ||
        (case_counts[4] > 0 && case_decisions[case_counts[4] - 1] === '1)) begin
      bench_error($sformatf("case %s: a word file is missing or shorter than counts.hex says", name));
      return 0;
    end
    return 1;
  endfunction

  // Run the case files through the scoreboard model alone
  function automatic void check_model_on_case(string name, config_t settings);
    vs_aligner   aligner;
    vs_slot      half0, half1, tracks;
    logic [7:0]  drop_tag;
    vs_outcome   outcome;
    logic [63:0] candidates[$];
    logic [15:0] decisions[$];
    longint      totals[COUNTER_COUNT];
    int          result;
    int          mismatches;

    aligner = new();
    for (int index = 0; index < case_counts[0]; index++)
      void'(aligner.accept(0, case_cluster0[index][63:0], case_cluster0[index][51:44], case_cluster0[index][64], 0));
    for (int index = 0; index < case_counts[1]; index++)
      void'(aligner.accept(1, case_cluster1[index][63:0], case_cluster1[index][51:44], case_cluster1[index][64], 0));
    for (int index = 0; index < case_counts[2]; index++)
      void'(aligner.accept(2, {32'd0, case_track[index][31:0]}, case_track[index][39:32], case_track[index][40], 0));

    foreach (totals[index])
      totals[index] = 0;
    result = aligner.step(half0, half1, tracks, drop_tag);
    while (result != 0) begin
      if (result == 1) begin
        outcome = vs_outcome::evaluate(half0, half1, tracks, settings, 0);
        foreach (outcome.candidates[index])
          candidates.push_back(outcome.candidates[index]);
        decisions.push_back(outcome.decision);
        totals[0]++;
        totals[2] += longint'(outcome.pairs);
        totals[3] += longint'(outcome.written());
        totals[5] += longint'(outcome.overflow_count);
        totals[6] += outcome.input_error ? 1 : 0;
      end
      else begin
        decisions.push_back(decision_word(0, drop_tag, 0, 0, 1, 0));
        totals[1]++;
      end
      result = aligner.step(half0, half1, tracks, drop_tag);
    end

    if (aligner.waiting() != 0)
      bench_error($sformatf("case %s: %0d closed frames are never compared", name, aligner.waiting()));
    if (candidates.size() != case_counts[3] || decisions.size() != case_counts[4])
      bench_error($sformatf("case %s: scoreboard predicts %0d candidates and %0d decisions, files hold %0d and %0d",
                            name, candidates.size(), decisions.size(), case_counts[3], case_counts[4]));
    mismatches = 0;
    for (int index = 0; index < case_counts[3] && index < candidates.size(); index++)
      if (candidates[index] !== case_candidates[index]) begin
        if (mismatches < 3)
          bench_error($sformatf("case %s: scoreboard candidate %0d is %s, file has %s", name, index,
                                candidate_text(candidates[index]), candidate_text(case_candidates[index])));
        mismatches++;
      end
    for (int index = 0; index < case_counts[4] && index < decisions.size(); index++)
      if (decisions[index] !== case_decisions[index]) begin
        if (mismatches < 6)
          bench_error($sformatf("case %s: scoreboard decision %0d is %s, file has %s", name, index,
                                decision_text(decisions[index]), decision_text(case_decisions[index])));
        mismatches++;
      end
    foreach (totals[index])
      if (totals[index] != longint'(case_counters[index]))
        bench_error($sformatf("case %s: scoreboard counts %0d for %s, file has %0d", name, totals[index],
                              counter_names[index], case_counters[index]));
    $display("BENCH case %s: scoreboard and files agree on %0d candidates and %0d decisions", name,
             candidates.size(), decisions.size());
  endfunction

  task automatic run_case(string name, bit stress);
    config_t settings;
    int      mismatches;

    $display("BENCH %0.0f ns: case %s", $realtime, name);
    if (!load_case(name))
      return;
    settings = config_from_registers(case_settings[0], case_settings[1], case_settings[2], case_settings[3],
                                     case_settings[4]);
    check_model_on_case(name, settings);

    // Start from a core reset, because every stream file begins with the
    // frame that the block discards after one
    wait_idle(20000, {"before case ", name});
    pulse_core_reset(random_phase());
    configure(settings, {"case ", name});

    // Send the three streams
    if (stress) begin
      set_stream_gaps(30, 6);
      set_stream_skew(400);
    end
    u_sb.start_recording();
    for (int index = 0; index < case_counts[0]; index++)
      u_cluster0.push(case_cluster0[index][63:0], case_cluster0[index][64]);
    for (int index = 0; index < case_counts[1]; index++)
      u_cluster1.push(case_cluster1[index][63:0], case_cluster1[index][64]);
    for (int index = 0; index < case_counts[2]; index++)
      u_track.push(case_track[index][39:0], case_track[index][40]);
    wait_idle(30000, {"case ", name});
    u_sb.recording = 0;
    set_stream_gaps(0, 1);

    // Compare the block with the files
    mismatches = 0;
    if (u_sb.seen_candidates.size() != case_counts[3] || u_sb.seen_decisions.size() != case_counts[4])
      bench_error($sformatf("case %s: block delivered %0d candidates and %0d decisions, files hold %0d and %0d",
                            name, u_sb.seen_candidates.size(), u_sb.seen_decisions.size(), case_counts[3],
                            case_counts[4]));
    for (int index = 0; index < case_counts[3] && index < u_sb.seen_candidates.size(); index++)
      if (u_sb.seen_candidates[index] !== case_candidates[index]) begin
        if (mismatches < 3)
          bench_error($sformatf("case %s: candidate %0d is %s, file has %s", name, index,
                                candidate_text(u_sb.seen_candidates[index]), candidate_text(case_candidates[index])));
        mismatches++;
      end
    for (int index = 0; index < case_counts[4] && index < u_sb.seen_decisions.size(); index++)
      if (u_sb.seen_decisions[index] !== case_decisions[index]) begin
        if (mismatches < 6)
          bench_error($sformatf("case %s: decision %0d is %s, file has %s", name, index,
                                decision_text(u_sb.seen_decisions[index]), decision_text(case_decisions[index])));
        mismatches++;
      end

    // Compare the counters with the file
    fabric_cycles(40);
    read_counters();
    foreach (counter_values[index])
      if (counter_values[index] !== case_counters[index])
        bench_error($sformatf("case %s: %s reads %0d, file has %0d", name, counter_names[index],
                              counter_values[index], case_counters[index]));
    $display("BENCH %0.0f ns: case %s done, %0d candidates and %0d decisions", $realtime, name,
             u_sb.seen_candidates.size(), u_sb.seen_decisions.size());
  endtask

  // Start-up

  task automatic power_up();
    pulse_both_resets();
    u_ahb.checks_on = 1;
    wait_not_busy("power-up");
    send_flush();
  endtask

  // Runs

  task automatic test_smoke();
    configure(set_a, "smoke");
    for (int index = 0; index < 4; index++) begin
      send_frame(vs_stimulus::random_frame(take_tag(), 10, 6), 3'b111);
      core_cycles(150);
    end
    wait_idle(5000, "smoke frames");
    check_counters("smoke frames");
    run_case("geometry", 0);
  endtask

  task automatic test_cases();
    string names[3] = '{"random", "limits", "mismatch"};
    u_merger.set_mode(READ_MIXED);
    foreach (names[index])
      run_case(names[index], 1);
    u_merger.set_mode(READ_ALWAYS);
  endtask

  task automatic test_workload();
    int     first_decision;
    longint cycles;
    longint pairs;
    int     first_item;
    longint rate;

    u_merger.set_mode(READ_ALWAYS);
    run_case("sustained", 0);
    configure(set_open, "workload");

    // Offer full frames back to back
    $display("BENCH %0.0f ns: back-to-back full frames", $realtime);
    first_item     = u_sb.item_count();
    first_decision = u_sb.decision_count();
    for (int index = 0; index < 14; index++)
      send_frame(vs_stimulus::full_frame(take_tag(), 1), 3'b111);
    wait_idle(20000, "back-to-back frames");

    // Count pairs of frames 3 to 14 over the cycles between their decisions
    pairs = 0;
    for (int index = 2; index < 14; index++)
      pairs += longint'(u_sb.pairs_of(first_item + index));
    if (u_sb.decision_count() < first_decision + 14) begin
      bench_error("back-to-back frames: decisions missing, no pair rate");
      rate = 0;
    end
    else begin
      cycles = u_sb.decision_cycle_at(first_decision + 13) - u_sb.decision_cycle_at(first_decision + 1);
      rate   = (pairs * 1000 + cycles / 2) / cycles;
      $display("BENCH %0d pairs in %0d cycles", pairs, cycles);
    end
    $display("FIGURE pair_rate %0d", rate);
    if (rate < 1000)
      bench_error($sformatf("pair rate %0d is below 1000 pairs per 1000 cycles", rate));

    // Measure the decision latency at the nominal and the minimum spacing
    $display("BENCH %0.0f ns: frames at 192 and 120 cycles", $realtime);
    u_sb.measure_latency = 1;
    u_sb.worst_latency   = 0;
    for (int index = 0; index < 6; index++) begin
      send_frame(vs_stimulus::full_frame(take_tag(), 0), 3'b111);
      core_cycles(192);
    end
    for (int index = 0; index < 8; index++) begin
      send_frame(vs_stimulus::full_frame(take_tag(), 0), 3'b111);
      core_cycles(120);
    end
    wait_idle(20000, "spaced frames");
    u_sb.measure_latency = 0;
    $display("FIGURE decision_latency %0d", u_sb.worst_latency);
    if (u_sb.worst_latency > 200)
      bench_error($sformatf("decision latency %0d cycles exceeds 200", u_sb.worst_latency));
    check_counters("workload");
  endtask

  task automatic test_core_reset();
    configure(set_a, "core reset");
    u_merger.set_mode(READ_MIXED);
    set_stream_gaps(25, 5);
    set_stream_skew(300);
    traffic_on = 1;
    fork
      background_traffic(50, 12, 6);
    join_none

    // Reset at random points of the frames on each stream
    for (int reset_index = 0; reset_index < 6; reset_index++) begin
      core_cycles(random_range(200, 700));
      for (int count = 0; count < 400 && !(u_cluster0.pending() > 0 && u_cluster1.pending() > 0 &&
                                             u_track.pending() > 0); count++)
        @(posedge core_clk);
      core_cycles(random_range(0, 6));
      $display("BENCH %0.0f ns: core reset %0d, %0d %0d %0d words queued", $realtime, reset_index,
               u_cluster0.pending(), u_cluster1.pending(), u_track.pending());
      pulse_core_reset(random_phase());
      if (reset_index % 2 == 0)
        set_stream_skew(200);
    end
    core_cycles(600);
    traffic_on = 0;
    wait_idle(20000, "frames after core resets");
    check_counters("after core resets");
    if (u_sb.first_ready_cycle - u_sb.release_cycle < 4)
      bench_error($sformatf("ready rose %0d cycles after the core reset, before a set could arrive",
                            u_sb.first_ready_cycle - u_sb.release_cycle));

    // Offer a new frame in the first cycle after the reset ends
    set_stream_gaps(0, 1);
    u_merger.set_mode(READ_ALWAYS);
    pulse_core_reset(random_phase());
    for (int index = 0; index < 6; index++)
      send_frame(vs_stimulus::random_frame(take_tag(), 10, 6), 3'b111);
    wait_idle(20000, "frames offered at reset release");
    $display("BENCH ready rose %0d cycles after the last core reset", u_sb.first_ready_cycle - u_sb.release_cycle);
    check_counters("after the last core reset");
  endtask

  task automatic test_fabric_reset();
    logic [31:0] marker;
    int          write_id;
    int          read_id;
    int          status_id;
    int          status_ids[4];

    configure(set_o, "fabric reset");
    u_merger.set_mode(READ_MIXED);
    traffic_on = 1;
    fork
      background_traffic(120, 8, 5);
    join_none

    // Reset in each fabric cycle of a transfer
    for (int step = 0; step < 16; step++) begin
      write_config(set_n);
      wait_not_busy("fabric reset step");
      u_ahb.write(REG_CONTROL, 32'd1);
      u_sb.add_epoch(set_n);
      fabric_cycles(step);

      // Queue a write and a read for the first cycle after the reset
      marker = 32'(random_range(0, 255));
      $display("BENCH %0.0f ns: fabric reset %0d fabric cycles after apply, WINDOW_T %0d written after it", $realtime,
               step, marker);
      @(negedge fabric_clk);
      u_ahb.start_reset(fabric_reset_cycles());
      write_id  = u_ahb.post_write(REG_WINDOW_T, marker);
      read_id   = u_ahb.post_read(REG_WINDOW_T);
      status_id = u_ahb.post_read(REG_STATUS);
      u_sb.add_epoch(CONFIG_RESET);
      u_ahb.wait_for(status_id);
      if (u_ahb.result(read_id) !== marker)
        bench_error($sformatf("fabric reset step %0d: WINDOW_T written in the first cycle reads %08h, expected %08h",
                              step, u_ahb.result(read_id), marker));

      // The reset set cannot have made the round trip to the core by the third cycle
      if ((u_ahb.result(status_id) & 32'h7) !== 32'h1)
        bench_error($sformatf("fabric reset step %0d: STATUS %08h in the third cycle, expected busy alone", step,
                              u_ahb.result(status_id)));
      check_register(REG_WINDOW_XY, 32'h0008_0008, "after fabric reset");
      wait_applied("reset set after fabric reset");
      u_sb.fence_epoch();

      // Return to the old set
      apply_config(set_o, "old set again");
      u_sb.fence_epoch();
      core_cycles(random_range(50, 300));
    end

    // A transfer presented during the reset is not taken
    @(negedge fabric_clk);
    u_ahb.present_in_reset = 1;
    u_ahb.start_reset(fabric_reset_cycles());
    write_id = u_ahb.post_write(REG_WINDOW_XY, 32'h0100_0100);
    u_sb.add_epoch(CONFIG_RESET);
    u_ahb.wait_for(write_id);
    u_ahb.present_in_reset = 0;

    // Read STATUS in each of the first four cycles after the reset
    foreach (status_ids[index])
      status_ids[index] = u_ahb.post_read(REG_STATUS);
    while (u_ahb.in_reset())
      @(posedge fabric_clk);
    u_ahb.wait_for(status_ids[3]);
    foreach (status_ids[index])
      if ((u_ahb.result(status_ids[index]) & 32'h7) !== 32'h1)
        bench_error($sformatf("STATUS %08h in cycle %0d after a fabric reset, expected busy alone",
                              u_ahb.result(status_ids[index]), index + 1));
    check_register(REG_WINDOW_XY, 32'h0008_0008, "write during fabric reset");
    wait_applied("reset set after the last fabric reset");
    u_sb.fence_epoch();

    traffic_on = 0;
    core_cycles(200);
    wait_idle(40000, "frames after fabric resets");
    check_counters("after fabric resets");
  endtask

  task automatic transfer_check(logic [7:0] addr, logic write, logic [31:0] data, logic [2:0] size, logic [1:0] trans,
                                logic sel, logic ready);
    u_ahb.idle_cycles(1);
    u_ahb.wait_for(u_ahb.post_raw(addr, write, data, size, trans, sel, ready));
  endtask

  task automatic test_config();
    logic [31:0] status;
    int          apply_id;
    int          status_ids[40];
    bit          busy_seen;
    bit          settled;

    // Reset values and unmapped addresses
    check_register(REG_WINDOW_XY, 32'h0008_0008, "reset value");
    check_register(REG_WINDOW_T, 32'h0000_0003, "reset value");
    check_register(REG_Q_MIN, 32'h0000_0000, "reset value");
    check_register(REG_Q_MAX, 32'h3FFF_FFFF, "reset value");
    check_register(REG_K_PT, 32'h0004_0000, "reset value");
    check_register(REG_CONTROL, 32'h0, "CONTROL");
    for (int addr = 'h1C; addr < 'h100; addr += 4)
      if (addr == 'h1C || addr >= 'h3C)
        check_register(8'(addr), 32'h0, "unmapped");

    // Writable bits
    u_ahb.write(REG_WINDOW_XY, 32'hFFFF_FFFF);
    u_ahb.write(REG_WINDOW_T, 32'hFFFF_FFFF);
    u_ahb.write(REG_Q_MIN, 32'hFFFF_FFFF);
    u_ahb.write(REG_Q_MAX, 32'hFFFF_FFFF);
    u_ahb.write(REG_K_PT, 32'hFFFF_FFFF);
    check_register(REG_WINDOW_XY, 32'h07FF_07FF, "field mask");
    check_register(REG_WINDOW_T, 32'h0000_00FF, "field mask");
    check_register(REG_Q_MIN, 32'h3FFF_FFFF, "field mask");
    check_register(REG_Q_MAX, 32'h3FFF_FFFF, "field mask");
    check_register(REG_K_PT, 32'h000F_FFFF, "field mask");

    // Transfers that must not write
    $display("BENCH %0.0f ns: transfer attributes", $realtime);
    transfer_check(REG_WINDOW_T, 1, 32'h11, 3'd0, 2'b10, 1, 1);
    transfer_check(REG_WINDOW_T, 1, 32'h12, 3'd1, 2'b10, 1, 1);
    transfer_check(REG_WINDOW_T, 1, 32'h13, 3'd2, 2'b00, 1, 1);
    transfer_check(REG_WINDOW_T, 1, 32'h14, 3'd2, 2'b01, 1, 1);
    transfer_check(REG_WINDOW_T, 1, 32'h15, 3'd2, 2'b10, 0, 1);
    transfer_check(REG_WINDOW_T, 1, 32'h16, 3'd2, 2'b10, 1, 0);
    check_register(REG_WINDOW_T, 32'h0000_00FF, "write that is not taken");

    // Transfers that must write
    transfer_check(REG_WINDOW_T, 1, 32'h22, 3'd2, 2'b11, 1, 1);
    check_register(REG_WINDOW_T, 32'h0000_0022, "SEQ write");
    u_ahb.write(8'h0F, 32'h33);
    check_register(8'h0D, 32'h0000_0033, "address bits 1:0");
    u_ahb.write(8'h1C, 32'hFFFF_FFFF);
    check_register(8'h1C, 32'h0, "unmapped write");
    check_register(REG_WINDOW_XY, 32'h07FF_07FF, "unmapped write");

    // Counters are read-only
    read_counters();
    u_ahb.write(REG_FRAMES, 32'h1234_5678);
    u_ahb.write(REG_FRAMES + 8'd8, 32'h1234_5678);
    check_register(REG_FRAMES, counter_values[0], "counter write");
    check_register(REG_FRAMES + 8'd8, counter_values[2], "counter write");

    // CONTROL with apply clear sends nothing
    write_config(set_a);
    u_ahb.write(REG_CONTROL, 32'hFFFF_FFFE);
    u_ahb.read(REG_STATUS, status);
    if (status[STATUS_BUSY])
      bench_error($sformatf("CONTROL write without apply set busy (STATUS %08h)", status));

    // STATUS through one transfer, read in every cycle
    apply_id = u_ahb.post_write(REG_CONTROL, 32'd1);
    foreach (status_ids[index])
      status_ids[index] = u_ahb.post_read(REG_STATUS);
    u_ahb.wait_for(apply_id);
    u_sb.add_epoch(set_a);
    u_ahb.wait_for(status_ids[39]);
    busy_seen = 0;
    settled   = 0;
    foreach (status_ids[index]) begin
      status = u_ahb.result(status_ids[index]);
      if (index == 1 && !busy_seen && !status[STATUS_BUSY])
        bench_error($sformatf("STATUS %08h in the second cycle after apply, expected busy", status));
      if (status[STATUS_BUSY] && status[STATUS_APPLIED])
        bench_error($sformatf("STATUS %08h has busy and applied both set", status));
      if (status[STATUS_APPLY_ERROR])
        bench_error($sformatf("STATUS %08h shows apply_error after a single apply", status));
      if (settled && status[STATUS_BUSY])
        bench_error("STATUS.busy rose again without an apply");
      if (status[STATUS_BUSY])
        busy_seen = 1;
      else if (busy_seen && !settled) begin
        settled = 1;
        if (!status[STATUS_APPLIED])
          bench_error($sformatf("STATUS %08h, busy fell without applied", status));
        $display("BENCH configuration transfer took %0d fabric cycles", index + 1);
      end
    end
    if (!settled)
      wait_applied("first set");
    u_sb.commit_epoch();
    for (int index = 0; index < 3; index++) begin
      send_frame(vs_stimulus::random_frame(take_tag(), 10, 6), 3'b111);
      core_cycles(160);
    end
    wait_idle(5000, "frames with set A");

    // An apply while busy is ignored and keeps the set in flight
    $display("BENCH %0.0f ns: apply while busy", $realtime);
    write_config(set_b);
    wait_not_busy("apply while busy");
    apply_id = u_ahb.post_write(REG_CONTROL, 32'd1);
    void'(u_ahb.post_write(REG_WINDOW_XY, window_xy_register(set_b_late)));
    void'(u_ahb.post_write(REG_CONTROL, 32'd1));
    status_ids[0] = u_ahb.post_read(REG_STATUS);
    u_ahb.wait_for(apply_id);
    u_sb.add_epoch(set_b);
    u_ahb.wait_for(status_ids[0]);
    status = u_ahb.result(status_ids[0]);
    if (!status[STATUS_APPLY_ERROR] || !status[STATUS_BUSY])
      bench_error($sformatf("STATUS %08h after an apply while busy, expected busy and apply_error", status));
    wait_applied("set B");
    u_sb.commit_epoch();
    u_ahb.read(REG_STATUS, status);
    if (!status[STATUS_APPLY_ERROR])
      bench_error($sformatf("STATUS %08h lost apply_error before it was cleared", status));
    u_ahb.write(REG_STATUS, 32'h0000_0003);
    u_ahb.read(REG_STATUS, status);
    if (!status[STATUS_APPLY_ERROR] || !status[STATUS_APPLIED])
      bench_error($sformatf("STATUS %08h changed by writing 1 to busy and applied", status));
    u_ahb.write(REG_STATUS, 32'h0000_0004);
    u_ahb.read(REG_STATUS, status);
    if (status[STATUS_APPLY_ERROR])
      bench_error($sformatf("STATUS %08h, apply_error not cleared by writing 1", status));
    for (int index = 0; index < 4; index++) begin
      send_frame(vs_stimulus::random_frame(take_tag(), 10, 6), 3'b111);
      core_cycles(160);
    end
    wait_idle(5000, "frames with set B");
    check_counters("set B");

    // Change the windows during traffic, one register per frame
    $display("BENCH %0.0f ns: window change during traffic", $realtime);
    u_merger.set_mode(READ_MIXED);
    traffic_on = 1;
    fork
      background_traffic(90, 8, 5);
    join_none
    core_cycles(300);
    u_ahb.write(REG_WINDOW_XY, window_xy_register(set_o));
    core_cycles(250);
    u_ahb.write(REG_WINDOW_T, {24'd0, set_o.window_t});
    core_cycles(250);
    u_ahb.write(REG_Q_MIN, {2'd0, set_o.q_min});
    core_cycles(250);
    u_ahb.write(REG_Q_MAX, {2'd0, set_o.q_max});
    core_cycles(250);
    u_ahb.write(REG_K_PT, {12'd0, set_o.k_pt});
    core_cycles(250);
    u_ahb.write(REG_CONTROL, 32'd1);
    u_sb.add_epoch(set_o);
    wait_applied("set O during traffic");
    u_sb.fence_epoch();
    core_cycles(600);
    traffic_on = 0;
    core_cycles(100);
    wait_idle(10000, "frames after the window change");
    check_counters("window change");
    u_merger.set_mode(READ_ALWAYS);
    test_window_edges();
  endtask

  // Send one pair under its own set and check that the model decides it as planned
  task automatic send_edge_pair(config_t settings, neutral_t a, neutral_t b, bit pass, string what);
    if (evaluate_pair(a, b, settings).pass != pass)
      bench_error($sformatf("%s: the model does not %s the planned pair", what, pass ? "pass" : "fail"));
    configure(settings, what, 1);
    send_frame(vs_stimulus::pair_frame(take_tag(), a, b), 3'b111);
    wait_idle(2000, what);
  endtask

  // One pair a frame at T = S - 1, S and S + 1, then at each end of the Q window
  task automatic test_window_edges();
    config_t     settings;
    neutral_t    a, b;
    logic [19:0] k_pt;
    pair_terms_t terms;
    int          offset;

    $display("BENCH %0.0f ns: pairs at the edge of S <= T", $realtime);
    for (int index = 0; index < 36; index++) begin
      offset = index % 3 - 1;
      k_pt   = vs_stimulus::sum_edge_pair(offset, a, b);
      if (k_pt == 0) begin
        bench_error($sformatf("no pair found for T - S = %0d", offset));
        continue;
      end
      settings      = set_open;
      settings.k_pt = k_pt;
      send_edge_pair(settings, a, b, offset >= 0, $sformatf("pair %0d at T - S = %0d", index, offset));
    end

    $display("BENCH %0.0f ns: pairs at the edges of the Q window", $realtime);
    for (int index = 0; index < 16; index++) begin
      if (!vs_stimulus::separation_edge_pair(a, b)) begin
        bench_error("no pair found for the Q window");
        continue;
      end
      terms    = pair_terms(a, b);
      settings = set_open;
      case (index % 4)
        0: settings.q_min = 30'(terms.q);
        1: settings.q_min = 30'(terms.q + 1);
        2: settings.q_max = 30'(terms.q);
        default: settings.q_max = 30'(terms.q - 1);
      endcase
      send_edge_pair(settings, a, b, index % 2 == 0, $sformatf("pair %0d at the Q window, Q %0d", index, terms.q));
    end
    check_counters("window edges");
  endtask

  task automatic test_queue();
    logic [31:0] lost_before;

    configure(set_open, "queue");

    // Read held high from an empty queue through a burst
    u_merger.set_mode(READ_ALWAYS);
    core_cycles(40);
    for (int index = 0; index < 2; index++)
      send_frame(vs_stimulus::full_frame(take_tag(), 1), 3'b111);
    wait_idle(5000, "reads held high");

    // Read every other cycle
    $display("BENCH %0.0f ns: reads every other cycle", $realtime);
    u_merger.set_mode(READ_ALTERNATE);
    for (int index = 0; index < 3; index++)
      send_frame(vs_stimulus::full_frame(take_tag(), 1), 3'b111);
    wait_idle(5000, "reads every other cycle");

    // Random reads
    $display("BENCH %0.0f ns: reads in bursts", $realtime);
    u_merger.set_mode(READ_BURSTS);
    for (int index = 0; index < 2; index++)
      send_frame(vs_stimulus::full_frame(take_tag(), 1), 3'b111);
    wait_idle(8000, "reads in bursts");
    check_counters("before the queue fills");

    // Stop reading so that the queue fills and drops candidates
    $display("BENCH %0.0f ns: queue fills", $realtime);
    u_merger.set_mode(READ_NEVER);
    core_cycles(8);
    u_sb.queue_model = 1;
    u_sb.queue_space = QUEUE_ENTRIES;
    for (int index = 0; index < 5; index++)
      send_frame(vs_stimulus::full_frame(take_tag(), 1), 3'b111);
    wait_decided(5000, "full queue");
    u_sb.queue_model = 0;
    core_cycles(50);
    check_counters("queue full");
    if (u_sb.expected.lost != 88)
      bench_error($sformatf("queue test lost %0d candidates in the model, planned 88", u_sb.expected.lost));

    // Drain the full queue
    $display("BENCH %0.0f ns: queue drains", $realtime);
    u_merger.set_mode(READ_RANDOM);
    wait_idle(5000, "queue drain");
    u_merger.set_mode(READ_ALWAYS);
    send_frame(vs_stimulus::full_frame(take_tag(), 1), 3'b111);
    wait_idle(5000, "frame after the drain");
    check_counters("after the drain");

    // Overflow in 24 frames in a row, first with random reads, then with the
    // queue full. The other two flags follow a period of three frames, so both
    // values of each flag reach each record of an eight-deep decision FIFO.
    $display("BENCH %0.0f ns: overflow in 24 frames, random reads", $realtime);
    u_merger.set_mode(READ_RANDOM);
    for (int index = 0; index < 24; index++)
      send_frame(overflow_frame(take_tag(), index % 3 != 1, index % 3 == 0), 3'b111);
    wait_idle(20000, "overflow frames");
    check_counters("overflow frames");

    $display("BENCH %0.0f ns: overflow in 24 frames, queue full", $realtime);
    u_merger.set_mode(READ_NEVER);
    core_cycles(8);
    u_sb.queue_model = 1;
    u_sb.queue_space = QUEUE_ENTRIES;
    lost_before      = u_sb.expected.lost;
    for (int index = 0; index < 24; index++)
      send_frame(overflow_frame(take_tag(), index % 3 != 1, index % 3 == 0), 3'b111);
    wait_decided(10000, "overflow frames in a full queue");
    u_sb.queue_model = 0;
    core_cycles(50);
    check_counters("overflow frames in a full queue");
    $display("BENCH overflow frames lost %0d candidates", u_sb.expected.lost - lost_before);
    if (u_sb.expected.lost - lost_before != 88 + 11 * 120)
      bench_error($sformatf("overflow frames lost %0d candidates in the model, planned %0d",
                            u_sb.expected.lost - lost_before, 88 + 11 * 120));

    u_merger.set_mode(READ_RANDOM);
    wait_idle(5000, "queue drain after the overflow frames");
    u_merger.set_mode(READ_ALWAYS);
  endtask

  // Frame of 20 neutral clusters, or 34 with the last two beyond the frame
  // limit. Clusters that share one position give Q = 0 and S > 0, so no pair
  // passes; small sums give S = 0, so every pair passes.
  function automatic vs_stimulus overflow_frame(logic [7:0] tag, bit passing, bit over_long);
    vs_stimulus frame;
    int         energy;
    int         reach;

    frame = new(tag);
    for (int index = 0; index < (over_long ? 34 : 20); index++)
      if (passing) begin
        energy = random_range(1, 361);
        reach  = 361 / energy;
        frame.add_cluster(index < 20 ? 0 : 1, random_range(-reach, reach), random_range(-reach, reach), energy,
                          random_range(0, 255));
      end
      else
        frame.add_cluster(index < 20 ? 0 : 1, 400, -400, random_range(300, 6000), random_range(0, 255));
    return frame;
  endfunction

  // Frame with chosen cluster and track counts, clusters far from tracks unless near is set
  function automatic vs_stimulus sized_frame(logic [7:0] tag, int half0_count, int half1_count, int track_count,
                                             int near_percent);
    vs_stimulus frame;
    frame = new(tag);
    for (int index = 0; index < track_count; index++)
      frame.add_track(random_range(500, 1000), random_range(-1000, 1000), random_range(20, 235), index % 2 == 1);
    for (int index = 0; index < half0_count + half1_count; index++)
      if (track_count > 0 && random_percent(near_percent))
        frame.add_cluster_near(index < half0_count ? 0 : 1, random_range(0, track_count - 1), 12, 4,
                               vs_stimulus::random_energy());
      else
        frame.add_cluster(index < half0_count ? 0 : 1, random_range(-450, 450), random_range(-450, 450),
                          vs_stimulus::random_energy(), random_range(0, 255));
    return frame;
  endfunction

  task automatic test_errors();
    vs_stimulus frame;
    vs_stimulus ahead[$];
    logic [7:0] tag;

    configure(set_a, "errors");
    u_merger.set_mode(READ_MIXED);
    set_stream_gaps(20, 4);

    // Over-long frames
    $display("BENCH %0.0f ns: size limits", $realtime);
    send_frame(sized_frame(take_tag(), 40, 3, 4, 40), 3'b111);
    send_frame(sized_frame(take_tag(), 0, 33, 4, 40), 3'b111);
    send_frame(sized_frame(take_tag(), 32, 32, 6, 30), 3'b111);
    send_frame(sized_frame(take_tag(), 17, 15, 16, 50), 3'b111);
    send_frame(sized_frame(take_tag(), 20, 20, 2, 50), 3'b111);

    // Empty frames
    send_frame(sized_frame(take_tag(), 0, 0, 0, 0), 3'b111);
    send_frame(sized_frame(take_tag(), 0, 6, 3, 40), 3'b111);
    send_frame(sized_frame(take_tag(), 6, 0, 0, 0), 3'b111);

    // Neutral-list overflow
    send_frame(sized_frame(take_tag(), 10, 10, 2, 0), 3'b111);
    send_frame(sized_frame(take_tag(), 16, 16, 0, 0), 3'b111);

    // More than 16 tracks, with clusters next to the tracks that are discarded
    frame = sized_frame(take_tag(), 6, 6, 16, 40);
    for (int index = 0; index < 5; index++) begin
      frame.add_track(random_range(-400, 400), random_range(-400, 400), random_range(20, 235), index % 2 == 1);
      frame.add_cluster_near(index % 2, 16 + index, 0, 0, vs_stimulus::random_energy());
    end
    send_frame(frame, 3'b111);
    wait_idle(20000, "size limits");

    // Tag slips: a stream skips a tag, a stream has an extra frame, a stream jumps ahead
    $display("BENCH %0.0f ns: tag slips", $realtime);
    tag = take_tag();
    send_frame(sized_frame(tag, 4, 4, 3, 40), 3'b111);
    frame = sized_frame(take_tag(), 4, 4, 3, 40);
    send_frame(frame, 3'b101);
    send_frame(sized_frame(take_tag(), 4, 4, 3, 40), 3'b111);
    frame = sized_frame(take_tag(), 3, 3, 2, 40);
    send_frame(frame, 3'b100);
    send_frame(sized_frame(take_tag(), 4, 4, 3, 40), 3'b111);
    for (int index = 0; index < 3; index++)
      send_frame(sized_frame(take_tag(), 3, 3, 2, 40), 3'b011);
    tag = take_tag();
    send_frame(sized_frame(tag - 8'd40, 3, 3, 2, 40), 3'b001);
    send_frame(sized_frame(tag, 4, 4, 3, 40), 3'b111);
    send_frame(sized_frame(take_tag(), 4, 4, 3, 40), 3'b111);
    wait_idle(20000, "tag slips");

    // Each stream runs 15 frames ahead, and its ring takes a 16th but not a 17th frame
    for (int stream = 0; stream < 3; stream++) begin
      $display("BENCH %0.0f ns: stream %0d runs ahead", $realtime, stream);
      ahead.delete();
      for (int index = 0; index < 17; index++) begin
        ahead.push_back(sized_frame(take_tag(), random_range(1, 3), random_range(1, 3), random_range(1, 2), 40));
        send_frame(ahead[index], 3'b001 << stream);
        if (index == 15) begin
          core_cycles(150);
          if (stream_pending(stream) != 0)
            bench_error($sformatf("stream %0d holds %0d words back before its ring is full", stream,
                                  stream_pending(stream)));
        end
      end
      core_cycles(150);
      if (stream_pending(stream) != frame_words(ahead[16], stream))
        bench_error($sformatf("stream %0d has %0d words waiting with a full ring, expected the %0d of the 17th frame",
                              stream, stream_pending(stream), frame_words(ahead[16], stream)));
      foreach (ahead[index])
        send_frame(ahead[index], ~(3'b001 << stream));
      wait_idle(20000, "streams ahead");
    end

    // Only the first word of a frame sets its tag
    $display("BENCH %0.0f ns: later words with other tags", $realtime);
    for (int index = 0; index < 8; index++)
      send_frame(sized_frame(take_tag(), random_range(2, 8), random_range(2, 8), random_range(2, 6), 40), 3'b111, 1);
    wait_idle(20000, "later words with other tags");

    // Tags that wrap
    $display("BENCH %0.0f ns: wrapping tags", $realtime);
    next_tag = 8'd250;
    for (int index = 0; index < 8; index++) begin
      tag = take_tag();
      send_frame(sized_frame(tag, 3, 3, 2, 40), (tag == 8'd254) ? 3'b101 : 3'b111);
    end
    wait_idle(20000, "wrapping tags");
    check_counters("errors");
  endtask

  task automatic test_outage();
    logic [7:0] first_orphan;
    int         resume_item;
    longint     orphan_close;
    longint     delay;

    configure(set_a, "outage");
    u_sb.tolerant = 1;
    next_tag = 8'd100;
    u_merger.set_mode(READ_ALWAYS);

    // All streams, then cluster stream 1 stops for 200 frame periods
    $display("BENCH %0.0f ns: outage starts", $realtime);
    for (int index = 0; index < 5; index++) begin
      send_frame(sized_frame(take_tag(), 2, 2, 2, 30), 3'b111);
      core_cycles(192);
    end
    first_orphan = next_tag;
    for (int index = 0; index < 200; index++) begin
      send_frame(sized_frame(take_tag(), 2, 2, 2, 30), 3'b101);
      core_cycles(192);
      if (index == 40)
        $display("BENCH %0.0f ns: outage, %0d dropped-frame words so far", $realtime, u_sb.expected.dropped);
    end
    if (u_cluster0.pending() > 6 || u_track.pending() > 6)
      bench_error($sformatf("running streams stalled during the outage (%0d and %0d words waiting)",
                            u_cluster0.pending(), u_track.pending()));

    // Resume with the current tag
    $display("BENCH %0.0f ns: cluster stream 1 resumes with tag %0d", $realtime, next_tag);
    resume_item = u_sb.item_count();
    for (int index = 0; index < 12; index++) begin
      send_frame(sized_frame(take_tag(), 2, 2, 2, 30), 3'b111);
      core_cycles(192);
    end
    wait_idle(20000, "frames after the outage");

    // Judge the time-out and the recovery
    orphan_close = u_sb.close_cycle_of[0][first_orphan];
    if (u_sb.close_cycle_of[2][first_orphan] < orphan_close)
      orphan_close = u_sb.close_cycle_of[2][first_orphan];
    delay = u_sb.first_drop_cycle - orphan_close;
    $display("BENCH first time-out drop %0d cycles after the first orphan frame closed, %0d drops in all", delay,
             u_sb.expected.dropped);
    if (u_sb.first_drop_cycle < 0 || delay < longint'(LOSS_TIMEOUT) || delay > longint'(LOSS_TIMEOUT) + 64)
      bench_error($sformatf("first drop after stream loss came %0d cycles after the orphan frame closed", delay));
    if (u_sb.expected.dropped < 200 || u_sb.expected.dropped > 420)
      bench_error($sformatf("%0d dropped-frame words for 200 orphan frames", u_sb.expected.dropped));
    if (u_sb.item_count() - resume_item != 12)
      bench_error($sformatf("%0d complete frames after the outage, 12 sent", u_sb.item_count() - resume_item));
    if (u_sb.skipped_after(resume_item + 2) != 0)
      bench_error($sformatf("%0d frames dropped after the streams realigned", u_sb.skipped_after(resume_item + 2)));
    check_counters("outage");
  endtask

  task automatic test_resets();
    logic [31:0] marker;
    logic [31:0] frames_before;
    int          read_id;
    config_t     next_set;

    configure(set_a, "resets");
    for (int index = 0; index < 3; index++)
      send_frame(vs_stimulus::random_frame(take_tag(), 8, 5), 3'b111);
    wait_idle(5000, "frames before the resets");
    check_counters("before the resets");

    // Both resets with an access in the first cycle after them
    marker = 32'(random_range(0, 255));
    $display("BENCH %0.0f ns: both resets, WINDOW_T %0d written after them", $realtime, marker);
    u_sb.add_epoch(CONFIG_RESET);
    @(negedge fabric_clk);
    u_ahb.start_reset(fabric_reset_cycles());
    void'(u_ahb.post_write(REG_WINDOW_T, marker));
    read_id  = u_ahb.post_read(REG_WINDOW_T);
    @(posedge fabric_clk);
    #(0.3);
    core_rst_n = 0;
    #(reset_length_ns());
    core_rst_n = 1;
    u_ahb.wait_for(read_id);
    if (u_ahb.result(read_id) !== marker)
      bench_error($sformatf("WINDOW_T written in the first cycle after both resets reads %08h, expected %08h",
                            u_ahb.result(read_id), marker));
    wait_applied("reset set after both resets");
    send_flush();
    send_frame(vs_stimulus::random_frame(take_tag(), 8, 5), 3'b111);
    wait_idle(5000, "frame after both resets");
    check_counters("after both resets");

    // A long core reset shows as core_waiting until the set is back
    @(posedge core_clk);
    #(core_period * random_phase());
    core_rst_n = 0;
    fabric_cycles(12);
    u_ahb.read(REG_STATUS, marker);
    if (!marker[STATUS_CORE_WAITING])
      bench_error($sformatf("STATUS %08h during a core reset, expected core_waiting", marker));
    core_rst_n = 1;
    send_flush();
    wait_idle(5000, "long core reset");
    u_ahb.read(REG_STATUS, marker);
    if (marker[STATUS_CORE_WAITING])
      bench_error($sformatf("STATUS %08h after the core got its set, expected core_waiting clear", marker));

    // Core reset in each cycle of a configuration and a counter transfer
    for (int step = 0; step < 24; step++) begin
      next_set = (step % 2 == 0) ? set_a : set_b;
      write_config(next_set);
      wait_not_busy("core reset step");
      read_counters();
      frames_before = counter_values[0];
      u_ahb.write(REG_CONTROL, 32'd1);
      u_sb.add_epoch(next_set);
      core_cycles(step);
      pulse_core_reset(random_phase());
      read_id = u_ahb.post_read(REG_FRAMES);
      u_ahb.wait_for(read_id);
      if (u_ahb.result(read_id) !== frames_before && u_ahb.result(read_id) !== 32'd0)
        bench_error($sformatf("core reset step %0d: FRAMES reads %0d, expected %0d or 0", step,
                              u_ahb.result(read_id), frames_before));
      send_flush();
      send_frame(vs_stimulus::random_frame(take_tag(), 8, 5), 3'b111);
      wait_idle(5000, "frame after a core reset");
      wait_applied("set after a core reset");
      check_counters($sformatf("core reset step %0d", step));
    end

    // Fabric reset in each cycle of a configuration and a counter transfer
    for (int step = 0; step < 14; step++) begin
      next_set = (step % 2 == 0) ? set_a : set_b;
      apply_config(next_set, "before a fabric reset");
      read_counters();
      frames_before = counter_values[0];
      write_config((step % 2 == 0) ? set_b : set_a);
      u_ahb.write(REG_CONTROL, 32'd1);
      u_sb.add_epoch((step % 2 == 0) ? set_b : set_a);
      fabric_cycles(step);
      marker = 32'(random_range(0, 255));
      $display("BENCH %0.0f ns: fabric reset %0d fabric cycles after apply, WINDOW_T %0d written after it", $realtime,
               step, marker);
      @(negedge fabric_clk);
      u_ahb.start_reset(fabric_reset_cycles());
      read_id  = u_ahb.post_read(REG_FRAMES);
      void'(u_ahb.post_write(REG_WINDOW_T, marker));
      u_sb.add_epoch(CONFIG_RESET);
      u_ahb.wait_for(read_id);
      if (u_ahb.result(read_id) !== frames_before && u_ahb.result(read_id) !== 32'd0)
        bench_error($sformatf("fabric reset step %0d: FRAMES reads %0d in the first cycle, expected %0d or 0", step,
                              u_ahb.result(read_id), frames_before));
      check_register(REG_WINDOW_T, marker, "first write after a fabric reset");
      wait_applied("reset set after a fabric reset");
      u_sb.fence_epoch();
      send_frame(vs_stimulus::random_frame(take_tag(), 8, 5), 3'b111);
      wait_idle(5000, "frame after a fabric reset");
      check_counters($sformatf("fabric reset step %0d", step));
    end
  endtask

  // Sequence

  // Report the lane latency if a checker is bound
  function automatic void report_lane_latency();
    if (lane_checkers == 0) begin
      $display("BENCH lane latency not measured, no checker bound into the solver lane");
      return;
    end
    if (lane_writes == 0) begin
      $display("BENCH lane latency: no candidate written");
      if (test_name inside {"workload", "queue"})
        bench_error("no candidate reached the lane latency check");
      return;
    end
    $display("BENCH lane latency: worst %0d cycles, least %0d cycles over %0d candidates, %0d pairs without one",
             lane_worst, lane_least, lane_writes, lane_rejected);
  endfunction

  task automatic finish_run();
    report_lane_latency();
    if (error_count == 0) begin
      $display("BENCH %s done at %0.0f ns, %0d candidates and %0d decisions checked", test_name, $realtime,
               u_sb.candidate_total, u_sb.decision_total);
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH %s: %0d errors", test_name, error_count);
      $fatal(1, "BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    seed_random(seed);
    u_cluster0.seed(seed, 1);
    u_cluster1.seed(seed, 2);
    u_track.seed(seed, 3);
    u_merger.seed(seed, 4);
    u_ahb.seed(seed, 5);
    $display("BENCH test %s, seed %0d", test_name, seed);

    set_a      = make_config(10, 10, 4, 100000, 20000000, 'h60000);
    set_b      = make_config(12, 6, 5, 50000, 10000000, 'h50000);
    set_b_late = make_config(30, 30, 5, 50000, 10000000, 'h50000);
    set_o      = make_config(24, 24, 10, 200000, 6000000, 'h30000);
    set_n      = make_config(2, 2, 1, 0, 50000000, 'hC0000);
    set_open   = make_config(6, 6, 3, 0, 'h3FFF_FFFF, 'hF_FFFF);

    case (test_name)
      "outage": watchdog_ns = 1.0e6;
      default:  watchdog_ns = 8.0e5;
    endcase
    fork
      begin
        #(watchdog_ns);
        bench_error($sformatf("watchdog: %s still running after %0.0f ns, %0d %0d %0d words to send, %s", test_name,
                              watchdog_ns, u_cluster0.pending(), u_cluster1.pending(), u_track.pending(),
                              u_sb.pending_text()));
        finish_run();
      end
    join_none

    power_up();
    case (test_name)
      "smoke":        test_smoke();
      "cases":        test_cases();
      "workload":     test_workload();
      "core_reset":   test_core_reset();
      "fabric_reset": test_fabric_reset();
      "config":       test_config();
      "queue":        test_queue();
      "errors":       test_errors();
      "outage":       test_outage();
      "resets":       test_resets();
      default:        bench_error($sformatf("unknown test %s", test_name));
    endcase

    // Nothing may arrive after the last expected word
    core_cycles(100);
    if (!u_sb.idle())
      bench_error($sformatf("run ends with open frames, %s", u_sb.pending_text()));
    finish_run();
  end

endmodule
