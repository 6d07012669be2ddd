// Random streams on 1.2L and 1.4

module fast_random_tb;

  localparam logic [7:0] REG_CONTROL = 8'h00;
  localparam logic [7:0] REG_STATUS  = 8'h04;
  localparam logic [7:0] REG_ID      = 8'h3C;

  int unsigned     seed        = 1;
  int              frame_total = 400;
  real             core_period = 7.128;
  longint unsigned state;

  logic        core_clk     = 1'b0;
  logic        fabric_clk   = 1'b0;
  logic        core_rst_n   = 1'b0;
  logic        fabric_rst_n = 1'b0;
  logic [7:0]  scan_in      = 8'h00;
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

  logic        merger_read = 1'b0;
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

  bit          traffic_on   = 1'b0;
  bit          registers_on = 1'b0;
  string       read_mode    = "idle";
  longint      candidates   = 0;
  longint      decisions    = 0;
  longint      flag_counts[4];
  longint      refused[3]    = '{0, 0, 0};
  longint      full_rings[3] = '{0, 0, 0};
  string       flag_names[4] = '{"overflow", "lost", "dropped", "input_error"};

  // Keep every stream within 3000 cycles of the others, short of the 3072-cycle time-out of 1.2L. A
  // stream that lags longer would show 1.2L dropping frames that 1.4 still takes.
  int          behind_bound   = 3000;

  // Stimulus limits, which the probes set past the bound or short of a full ring. Both releases have
  // 16-slot rings, so the frames ahead may fill a ring and hold ready low.
  int          ahead_limit    = 20;
  int          pause_shortest = 1000;
  int          pause_longest  = 2200;

  // Frames pushed to each stream and not yet closed, the tags of closed frames whose decision word has
  // not left, and the heads of a model of frame control that starts and drops at once
  int          to_send[3]     = '{0, 0, 0};
  logic [7:0]  waiting_tags[3][$];
  logic [7:0]  head_tags[3][$];
  logic [7:0]  open_tags[3];
  bit          frame_open[3]  = '{0, 0, 0};
  bit          syncing[3]     = '{1, 1, 1};
  longint      waiting_since  = -1;
  longint      core_time      = 0;
  int          most_ahead     = 0;
  longint      most_behind    = 0;

  vertex_selector dut (
    .core_clk               (core_clk),
    .core_rst_n             (core_rst_n),
    .fabric_clk             (fabric_clk),
    .fabric_rst_n           (fabric_rst_n),
    .test_mode              (1'b0),
    .scan_en                (1'b0),
    .scan_in                (scan_in),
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
    .hrdata_shadow (dut.candidate.ahb_hrdata)
  );

  function automatic int unsigned draw();
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state[47:16];
  endfunction

  function automatic int range(int low, int high);
    return low + int'(draw() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return draw() % 100 < percent;
  endfunction

  // Clocks, the fabric one at a seeded phase
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    #(0.5);
    forever begin
      core_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
      #(core_period / 2.0);
    end
  end

  initial begin
    int unsigned phase_seed;
    phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    #(1.0 + (phase_seed % 17));
    forever begin
      fabric_clk = 1'b1;
      #10.0;
      fabric_clk = 1'b0;
      #10.0;
    end
  end

  // Fill the scan inputs, which the function ignores
  always @(posedge core_clk)
    scan_in <= 8'(draw());

  // Count what the reference shows at its ports and in its rings
  always @(posedge core_clk) begin
    if (cluster0_valid === 1'b1 && cluster0_ready === 1'b0)
      refused[0]++;
    if (cluster1_valid === 1'b1 && cluster1_ready === 1'b0)
      refused[1]++;
    if (track_valid === 1'b1 && track_ready === 1'b0)
      refused[2]++;
    if (dut.u_ref.u_front_end.u_cluster0.closed_count === 5'd16)
      full_rings[0]++;
    if (dut.u_ref.u_front_end.u_cluster1.closed_count === 5'd16)
      full_rings[1]++;
    if (dut.u_ref.u_front_end.u_track.closed_count === 5'd16)
      full_rings[2]++;
    if (merger_candidate_valid === 1'b1)
      candidates++;
    if (merger_decision_valid === 1'b1) begin
      decisions++;
      for (int flag = 0; flag < 4; flag++)
        if (merger_decision[12 + flag])
          flag_counts[flag]++;
    end
  end

  // Words of the streams

  `include "stream_words.svh"

  function automatic logic [63:0] noisy_cluster_word(int x, int y, int energy, int hit_time, logic [7:0] tag);
    logic [63:0] word;
    word = cluster_word(x, y, energy, hit_time, tag, 0);
    if (chance(3))
      word[63:53] = 11'(draw());
    return word;
  endfunction

  function automatic int cluster_total();
    int pick;
    pick = range(0, 99);
    if (pick < 15)
      return 0;
    if (pick < 75)
      return range(1, 8);
    if (pick < 95)
      return range(9, 20);
    return range(21, 36);
  endfunction

  // Push one frame to every stream, with an occasional tag slip or missing frame
  task automatic push_frame(logic [7:0] tag);
    int          track_count;
    int          track_x[$];
    int          track_y[$];
    int          track_t[$];
    int          count;
    int          x;
    int          y;
    int          hit_time;
    logic [7:0]  stream_tag;

    track_count = chance(30) ? 0 : (chance(90) ? range(1, 6) : range(7, 18));
    for (int index = 0; index < track_count; index++) begin
      track_x.push_back(range(-700, 700));
      track_y.push_back(range(-700, 700));
      track_t.push_back(range(0, 255));
    end

    for (int half = 0; half < 2; half++) begin
      if (chance(2))
        continue;
      stream_tag = chance(2) ? tag + 8'(range(1, 3)) : tag;
      count = cluster_total();
      for (int index = 0; index < count; index++) begin
        if (track_count > 0 && chance(40)) begin
          x = track_x[index % track_count] + range(-25, 25);
          y = track_y[index % track_count] + range(-25, 25);
          hit_time = track_t[index % track_count] + range(-10, 10);
        end else begin
          x = range(-700, 700);
          y = range(-700, 700);
          hit_time = range(0, 255);
        end
        if (half == 0)
          u_cluster0.push(noisy_cluster_word(x, y, chance(10) ? range(0, 16383) : range(20, 6000), hit_time, stream_tag),
                          index == count - 1);
        else
          u_cluster1.push(noisy_cluster_word(x, y, chance(10) ? range(0, 16383) : range(20, 6000), hit_time, stream_tag),
                          index == count - 1);
      end
      if (count == 0) begin
        if (half == 0)
          u_cluster0.push(cluster_word(0, 0, 0, 0, stream_tag, 1), 1'b1);
        else
          u_cluster1.push(cluster_word(0, 0, 0, 0, stream_tag, 1), 1'b1);
      end
      to_send[half]++;
    end

    if (chance(2))
      return;
    stream_tag = chance(2) ? tag - 8'(range(1, 3)) : tag;
    for (int index = 0; index < track_count; index++)
      u_track.push(track_word(track_x[index], track_y[index], track_t[index], chance(50), stream_tag, 0),
                   index == track_count - 1);
    if (track_count == 0)
      u_track.push(track_word(0, 0, 0, 0, stream_tag, 1), 1'b1);
    to_send[2]++;
  endtask

  // Push an empty frame to every stream with the same tag, newer than any slipped tag, so that no
  // stream is left waiting at the end
  task automatic push_closing_frame(logic [7:0] tag);
    u_cluster0.push(cluster_word(0, 0, 0, 0, tag, 1), 1'b1);
    u_cluster1.push(cluster_word(0, 0, 0, 0, tag, 1), 1'b1);
    u_track.push(track_word(0, 0, 0, 0, tag, 1), 1'b1);
    for (int stream = 0; stream < 3; stream++)
      to_send[stream]++;
  endtask

  // Stimulus bounds

  // A stream with no frame left to send while another stream's closed frames wait at the heads. Only
  // a new frame lets frame control go on, so the stimulus limits must not hold it back.
  function automatic bit stream_starved();
    bit waiting;
    waiting = 1'b0;
    for (int stream = 0; stream < 3; stream++)
      if (head_tags[stream].size() > 0)
        waiting = 1'b1;
    for (int stream = 0; stream < 3; stream++)
      if (waiting && head_tags[stream].size() == 0 && to_send[stream] == 0)
        return 1'b1;
    return 1'b0;
  endfunction

  // Frames of the most advanced stream, waiting for their decision word or still to send
  function automatic int frames_ahead();
    int most;
    most = 0;
    for (int stream = 0; stream < 3; stream++)
      if (to_send[stream] + waiting_tags[stream].size() > most)
        most = to_send[stream] + waiting_tags[stream].size();
    return most;
  endfunction

  // Compare the model's heads as frame control does: start on three equal tags, otherwise drop the
  // heads with the oldest tag. A stream waits for another from the last start or drop that leaves some
  // heads empty and some not, as the block's time-out counter does, but never later than the block.
  function automatic void align_heads();
    int  difference[3];
    int  lowest;
    bit  acted;
    bit  closed;
    bit  empty;

    acted = 1'b0;
    while (head_tags[0].size() > 0 && head_tags[1].size() > 0 && head_tags[2].size() > 0) begin
      lowest = 0;
      for (int stream = 0; stream < 3; stream++) begin
        difference[stream] = int'(signed'(8'(head_tags[stream][0] - head_tags[0][0])));
        if (difference[stream] < lowest)
          lowest = difference[stream];
      end
      for (int stream = 0; stream < 3; stream++)
        if (difference[stream] == lowest)
          void'(head_tags[stream].pop_front());
      acted = 1'b1;
    end

    closed = 1'b0;
    empty = 1'b0;
    for (int stream = 0; stream < 3; stream++)
      if (head_tags[stream].size() > 0)
        closed = 1'b1;
      else
        empty = 1'b1;
    if (!(closed && empty))
      waiting_since = -1;
    else if (acted || waiting_since < 0)
      waiting_since = core_time;
  endfunction

  // Follow the frames of one stream as the block takes them. A frame's tag is that of its first word,
  // and the frame after a core reset is discarded by the block, so it waits for no decision word.
  function automatic void take_word(int stream, logic [7:0] tag, logic last);
    if (!frame_open[stream]) begin
      open_tags[stream] = tag;
      frame_open[stream] = 1'b1;
    end
    if (!last)
      return;
    frame_open[stream] = 1'b0;
    if (to_send[stream] == 0)
      $fatal(1, "RANDOM FAIL seed %0d: stream %0d closed a frame that was never pushed", seed, stream);
    to_send[stream]--;
    if (syncing[stream]) begin
      syncing[stream] = 1'b0;
      return;
    end
    waiting_tags[stream].push_back(open_tags[stream]);
    head_tags[stream].push_back(open_tags[stream]);
    align_heads();
  endfunction

  // Retire the oldest waiting frame of every stream that the decision word names. Every decision word
  // starts or drops at least one head.
  function automatic void take_decision(logic [4:0] tag);
    bit named;
    named = 1'b0;
    for (int stream = 0; stream < 3; stream++)
      if (waiting_tags[stream].size() > 0 && waiting_tags[stream][0][4:0] == tag) begin
        void'(waiting_tags[stream].pop_front());
        named = 1'b1;
      end
    if (!named)
      $fatal(1, "RANDOM FAIL seed %0d: decision word at %0.1f ns names tag %0d, the oldest waiting frame of no stream",
             seed, $realtime, tag);
  endfunction

  // Check the bound at every core edge
  always @(posedge core_clk) begin
    longint behind;

    core_time++;
    if (core_rst_n !== 1'b1) begin
      for (int stream = 0; stream < 3; stream++) begin
        waiting_tags[stream].delete();
        head_tags[stream].delete();
        frame_open[stream] = 1'b0;
        syncing[stream] = 1'b1;
      end
      waiting_since = -1;
    end else begin
      if (merger_decision_valid === 1'b1)
        take_decision(merger_decision[11:7]);
      if (cluster0_valid && cluster0_ready === 1'b1)
        take_word(0, cluster0_data[51:44], cluster0_last);
      if (cluster1_valid && cluster1_ready === 1'b1)
        take_word(1, cluster1_data[51:44], cluster1_last);
      if (track_valid && track_ready === 1'b1)
        take_word(2, track_bus[39:32], track_last);
      for (int stream = 0; stream < 3; stream++)
        if (waiting_tags[stream].size() > most_ahead)
          most_ahead = waiting_tags[stream].size();
      behind = waiting_since < 0 ? 0 : core_time - waiting_since;
      if (behind > most_behind)
        most_behind = behind;
      if (behind > behind_bound)
        $fatal(1, "RANDOM FAIL seed %0d: stimulus out of bounds at %0.1f ns, a stream is %0d cycles behind another (bound %0d)",
               seed, $realtime, behind, behind_bound);
    end
  end

  // Register traffic

  function automatic logic [31:0] register_value(logic [7:0] addr);
    case (addr)
      8'h00: return chance(80) ? 32'd1 : draw();
      8'h04: return chance(50) ? 32'h4 : draw();
      8'h08: return chance(80) ? {5'd0, 11'(range(0, 60)), 5'd0, 11'(range(0, 60))} : draw();
      8'h0C: return chance(80) ? 32'(range(0, 20)) : draw();
      8'h10: return chance(70) ? 32'd0 : (chance(50) ? 32'(range(0, 200000)) : draw());
      8'h14: return chance(70) ? 32'h3FFF_FFFF : (chance(50) ? 32'(range(100000, 40000000)) : draw());
      8'h18: return chance(80) ? 32'(range(32'h20000, 32'hFFFFF)) : draw();
      8'h1C: return chance(60) ? 32'd0 : (chance(70) ? 32'(range(0, 3000)) : draw());
      default: return draw();
    endcase
  endfunction

  // Post one random transfer, mostly to the register map
  function automatic void random_request();
    logic [7:0] addr;
    int         pick;
    logic [1:0] trans;
    addr = chance(85) ? 8'(range(0, 15) * 4) : 8'(draw());
    pick = range(0, 99);
    trans = pick < 75 ? 2'b10 : (pick < 85 ? 2'b11 : (pick < 93 ? 2'b00 : 2'b01));
    u_ahb.post(chance(92), addr, trans, chance(45), chance(88) ? 3'd2 : 3'(draw()), register_value(addr & 8'hFC), 1'b0);
  endfunction

  always @(posedge fabric_clk)
    if (registers_on && fabric_rst_n && u_ahb.requests.size() == 0 && chance(35))
      random_request();

  task automatic write_register(logic [7:0] addr, logic [31:0] data);
    u_ahb.post(1'b1, addr, 2'b10, 1'b1, 3'd2, data, 1'b0);
    while (!u_ahb.idle())
      @(posedge fabric_clk);
  endtask

  task automatic read_register(logic [7:0] addr, output logic [31:0] data);
    u_ahb.results.delete();
    u_ahb.post(1'b1, addr, 2'b10, 1'b0, 3'd2, 32'h0, 1'b1);
    while (u_ahb.results.size() == 0)
      @(posedge fabric_clk);
    data = u_ahb.results.pop_front();
  endtask

  // Merger reads: always, never for long stretches, at random, or in bursts
  always @(posedge core_clk) begin
    case (read_mode)
      "always": merger_read <= 1'b1;
      "random": merger_read <= chance(50);
      "burst":  merger_read <= (draw() % 64) < 24;
      default:  merger_read <= 1'b0;
    endcase
  end

  // The third stretch reads nothing until a frame loses candidates
  initial begin
    int stretch;
    wait (traffic_on);
    for (int index = 0; traffic_on; index++) begin
      stretch = range(100, 800);
      case (range(0, 9))
        0, 1, 2: read_mode = "always";
        3, 4, 5: read_mode = "random";
        6, 7:    read_mode = "burst";
        default: read_mode = "never";
      endcase
      if (index == 2) begin
        read_mode = "never";
        while (flag_counts[1] == 0 && traffic_on)
          @(posedge core_clk);
        stretch = range(0, 400);
      end
      repeat (stretch)
        @(posedge core_clk);
    end
    read_mode = "always";
  end

  // Resets in the middle of the traffic
  task automatic pulse_core_reset();
    @(posedge core_clk);
    #(core_period * range(10, 90) / 100.0);
    $display("RANDOM %0.1f ns: core reset", $realtime);
    core_rst_n = 1'b0;
    #(core_period * range(8, 14));
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_fabric_reset();
    @(posedge fabric_clk);
    $display("RANDOM %0.1f ns: fabric reset", $realtime);
    fabric_rst_n <= 1'b0;
    repeat (range(4, 7))
      @(posedge fabric_clk);
    fabric_rst_n <= 1'b1;
  endtask

  // Stop one stream for a while, short of the time-out of 1.2L
  function automatic void stream_outage();
    int cycles;
    cycles = range(pause_shortest, pause_longest);
    $display("RANDOM %0.1f ns: stream %0d stops for %0d cycles", $realtime, seed % 3, cycles);
    case (seed % 3)
      0: u_cluster0.pause(cycles);
      1: u_cluster1.pause(cycles);
      default: u_track.pause(cycles);
    endcase
  endfunction

  function automatic int pending_words();
    return u_cluster0.pending() + u_cluster1.pending() + u_track.pending();
  endfunction

  task automatic fail(string message);
    $fatal(1, "RANDOM FAIL seed %0d: %s", seed, message);
  endtask

  initial begin
    logic [31:0] value;
    logic [7:0]  tag;
    int          core_reset_frame;
    int          fabric_reset_frame;
    int          outage_frame;
    int          ahead_drawn;
    int          ahead_now;
    string       counts;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("frames=%d", frame_total));
    void'($value$plusargs("ahead_limit=%d", ahead_limit));
    void'($value$plusargs("pause_shortest=%d", pause_shortest));
    void'($value$plusargs("pause_longest=%d", pause_longest));
    state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 20) ^ 64'(seed);
    repeat (4)
      void'(draw());
    u_cluster0.seed(state ^ 64'h1111, range(5, 40));
    u_cluster1.seed(state ^ 64'h2222, range(5, 40));
    u_track.seed(state ^ 64'h3333, range(5, 40));
    u_ahb.seed(state ^ 64'h4444);
    $display("RANDOM seed %0d, %0d frames, core clock %0.3f ns, at most %0d frames ahead, a pause of %0d to %0d cycles",
             seed, frame_total, core_period, ahead_limit, pause_shortest, pause_longest);

    // Reset both domains together
    repeat (10)
      @(posedge core_clk);
    #(core_period * 0.3);
    core_rst_n = 1'b1;
    @(posedge fabric_clk);
    fabric_rst_n <= 1'b1;

    // Open set, then random register traffic alongside the frames
    write_register(8'h08, {5'd0, 11'd20, 5'd0, 11'd20});
    write_register(8'h0C, 32'd6);
    write_register(8'h18, 32'hFFFFF);
    write_register(REG_CONTROL, 32'd1);
    u_ahb.wait_states = 1'b1;
    registers_on = 1'b1;
    traffic_on = 1'b1;

    // Push the frames within the bounds, with a pause of one stream and a reset of each domain
    outage_frame = range(frame_total / 10, frame_total / 5);
    core_reset_frame = range(frame_total / 4, frame_total / 2);
    fabric_reset_frame = range(frame_total / 2, 3 * frame_total / 4);
    tag = 8'(range(0, 255));
    for (int frame = 0; frame < frame_total; frame++) begin
      // Draw a new limit of the frames ahead every 50 frames, so that the rings run both short of
      // full and full. The 50 frames from the pause take the whole limit, so that the rings of the
      // running streams fill.
      if (frame % 50 == 0)
        ahead_drawn = range(4, ahead_limit);
      ahead_now = (frame >= outage_frame && frame < outage_frame + 50) ? ahead_limit : ahead_drawn;
      while ((pending_words() > 120 || frames_ahead() >= ahead_now) && !stream_starved())
        @(posedge core_clk);
      push_frame(tag);
      tag++;
      if (frame == outage_frame)
        stream_outage();
      if (frame == core_reset_frame)
        pulse_core_reset();
      if (frame == fabric_reset_frame)
        pulse_fabric_reset();
      if (frame % 100 == 99)
        $display("RANDOM %0.1f ns: %0d frames pushed, %0d candidates, %0d decision words", $realtime, frame + 1,
                 candidates, decisions);
    end

    while ((pending_words() > 120 || frames_ahead() >= ahead_limit) && !stream_starved())
      @(posedge core_clk);
    push_closing_frame(tag + 8'd3);

    // Drain with the merger reading every cycle and no register traffic
    while (pending_words() > 0)
      @(posedge core_clk);
    traffic_on = 1'b0;
    registers_on = 1'b0;
    repeat (6000)
      @(posedge core_clk);
    while (!u_ahb.idle())
      @(posedge fabric_clk);
    u_ahb.wait_states = 1'b0;

    // Read every register once more
    counts = "";
    for (int index = 0; index < 16; index++) begin
      read_register(8'(index * 4), value);
      counts = {counts, $sformatf(" %02h:%08h", index * 4, value)};
    end
    $display("RANDOM registers%s", counts);

    // Refuse a run whose stimulus missed a case it is meant to reach
    if (candidates == 0)
      fail("no candidate word");
    for (int flag = 0; flag < 4; flag++)
      if (flag_counts[flag] == 0)
        fail($sformatf("no decision word with %s set", flag_names[flag]));
    for (int index = 0; index < 16; index++)
      if (u_ahb.reads[index] == 0 || u_ahb.writes[index] == 0)
        fail($sformatf("register 0x%02h was not both read and written with a word", index * 4));
    if (u_ahb.applies == 0)
      fail("no apply written");
    if (full_rings[0] + full_rings[1] + full_rings[2] == 0)
      fail("no ring of 1.2L held 16 closed frames");

    $display("RANDOM %0d candidates, %0d decision words (overflow %0d, lost %0d, dropped %0d, input_error %0d)",
             candidates, decisions, flag_counts[0], flag_counts[1], flag_counts[2], flag_counts[3]);
    $display("RANDOM %0d AHB transfers, %0d applies written, streams took %0d, %0d and %0d words", u_ahb.transfers,
             u_ahb.applies, u_cluster0.accepted, u_cluster1.accepted, u_track.accepted);
    $display("RANDOM ready low with a word offered in %0d, %0d and %0d core cycles", refused[0], refused[1], refused[2]);
    $display("RANDOM rings of 1.2L full in %0d, %0d and %0d core cycles", full_rings[0], full_rings[1], full_rings[2]);
    $display("RANDOM stimulus at most %0d frames ahead of the decision words (limit %0d) and %0d cycles behind another stream (bound %0d)",
             most_ahead, ahead_limit, most_behind, behind_bound);
    $display("RANDOM PASS seed %0d: %0d frames", seed, frame_total);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(5.0e6);
    $fatal(1, "RANDOM FAIL seed %0d: time-out at %0.1f ns", seed, $realtime);
  end

endmodule
