// Vertex selector scoreboard

module vs_scoreboard
  import vs_pkg::*;
  import vs_tb_pkg::*;
(
  input logic        core_clk,
  input logic        core_rst_n,
  input logic        cluster0_valid,
  input logic        cluster0_ready,
  input logic        cluster0_last,
  input logic [63:0] cluster0_data,
  input logic        cluster1_valid,
  input logic        cluster1_ready,
  input logic        cluster1_last,
  input logic [63:0] cluster1_data,
  input logic        track_valid,
  input logic        track_ready,
  input logic        track_last,
  input logic [7:0]  track_tag,
  input logic [31:0] track_data,
  input logic        merger_read,
  input logic [63:0] merger_candidate,
  input logic        merger_candidate_valid,
  input logic [15:0] merger_decision,
  input logic        merger_decision_valid
);

  localparam int HALF0  = 0;
  localparam int HALF1  = 1;
  localparam int TRACKS = 2;

  longint       cycle            = 0;
  bit           active           = 0;
  bit           in_reset         = 0;
  bit           was_in_reset     = 1;
  longint       release_cycle    = 0;
  longint       first_ready_cycle = -1;
  bit           tolerant         = 0;
  bit           verbose          = 0;

  // Configuration sets in the order the core can receive them
  config_t      epochs[$];
  int           epoch_floor      = 0;
  int           new_frame_floor  = 0;

  // Stream state
  vs_aligner    aligner;
  longint       close_cycle_of[3][256];
  logic [7:0]   recent_tags[$];

  // Expected decisions in frame order
  vs_frame_item items[$];
  int           candidate_index  = 0;
  int           decision_index   = 0;
  int           retired_index    = 0;

  counters_t    expected         = '0;
  longint       spread[COUNTER_COUNT];
  bit           queue_model      = 0;
  int unsigned  queue_space      = 0;

  // Figures
  bit           measure_latency  = 0;
  longint       worst_latency    = 0;
  longint       decision_cycles[$];
  longint       first_drop_cycle = -1;
  longint       candidate_total  = 0;
  longint       decision_total   = 0;

  // Output record for case files
  bit           recording        = 0;
  logic [63:0]  seen_candidates[$];
  logic [15:0]  seen_decisions[$];

  // Output history
  logic [1:0]   read_history     = '0;
  logic [63:0]  previous_candidate = '0;
  logic [15:0]  previous_decision  = '0;

  initial begin
    aligner = new();
    for (int stream = 0; stream < 3; stream++)
      for (int tag = 0; tag < 256; tag++)
        close_cycle_of[stream][tag] = 0;
    epochs.push_back(CONFIG_RESET);
    foreach (spread[index])
      spread[index] = 0;
    verbose = $test$plusargs("verbose");
  end

  // Configuration sets
  function automatic void add_epoch(config_t settings);
    epochs.push_back(settings);
    for (int index = decision_index; index < items.size(); index++)
      if (!items[index].dropped && !items[index].decided && items[index].candidates_seen == 0)
        items[index].outcomes.push_back(vs_outcome::evaluate(items[index].half0, items[index].half1,
                                                             items[index].tracks, settings, epochs.size() - 1));
  endfunction

  function automatic void raise_floor(int floor);
    if (floor <= epoch_floor)
      return;
    epoch_floor = floor;
    for (int index = decision_index; index < items.size(); index++)
      if (!items[index].dropped && !items[index].decided) begin
        items[index].keep_from_epoch(epoch_floor);
        if (items[index].outcomes.size() == 0)
          bench_error($sformatf("frame tag %0d can only have used a configuration set older than the one in force",
                                items[index].tag));
      end
  endfunction

  // Frames that start from now on must use the newest set
  function automatic void fence_epoch();
    new_frame_floor = epochs.size() - 1;
  endfunction

  // Every frame still open must use the newest set
  function automatic void commit_epoch();
    fence_epoch();
    raise_floor(epochs.size() - 1);
  endfunction

  // Reset
  function automatic void flush();
    items.delete();
    candidate_index = 0;
    decision_index  = 0;
    retired_index   = 0;
    aligner.clear();
    recent_tags.delete();
    expected          = '0;
    foreach (spread[index])
      spread[index] = 0;
    queue_model       = 0;
    first_ready_cycle = -1;
    epoch_floor       = epochs.size() - 1;
    new_frame_floor   = epoch_floor;
  endfunction

  // Frame start and drop
  function automatic void start_frame(vs_slot half0, vs_slot half1, vs_slot tracks, bit optional);
    vs_frame_item item;
    longint       latest;

    item = new(half0.tag, 0);
    item.half0    = half0;
    item.half1    = half1;
    item.tracks   = tracks;
    item.optional = optional;
    latest = half0.close_cycle;
    if (half1.close_cycle > latest)
      latest = half1.close_cycle;
    if (tracks.close_cycle > latest)
      latest = tracks.close_cycle;
    item.close_cycle = latest;
    for (int epoch = (new_frame_floor > epoch_floor) ? new_frame_floor : epoch_floor; epoch < epochs.size(); epoch++)
      item.outcomes.push_back(vs_outcome::evaluate(half0, half1, tracks, epochs[epoch], epoch));

    if (queue_model) begin
      if (item.outcomes.size() != 1)
        bench_error("the queue model needs exactly one configuration set in force");
      item.outcomes[0].limit_to(queue_space);
      queue_space -= item.outcomes[0].written();
    end
    items.push_back(item);
  endfunction

  function automatic void drop_frame(logic [7:0] tag);
    vs_frame_item item;
    item = new(tag, 1);
    items.push_back(item);
  endfunction

  // Compare head tags as frame control does
  function automatic void align_heads();
    vs_slot     half0, half1, tracks;
    logic [7:0] drop_tag;
    int         outcome;

    outcome = aligner.step(half0, half1, tracks, drop_tag);
    while (outcome != 0) begin
      if (outcome == 1)
        start_frame(half0, half1, tracks, 0);
      else
        drop_frame(drop_tag);
      outcome = aligner.step(half0, half1, tracks, drop_tag);
    end
  endfunction

  // Pair up equal tags when stream loss makes the drops depend on timing
  function automatic void match_complete_frames();
    bit     found;
    int     position1, position2;
    vs_slot half0, half1, tracks;

    for (int stream = 0; stream < 3; stream++)
      while (aligner.closed[stream].size() > 32)
        void'(aligner.closed[stream].pop());

    found = 1;
    while (found) begin
      found = 0;
      for (int position0 = 0; position0 < aligner.closed[HALF0].size() && !found; position0++) begin
        position1 = aligner.closed[HALF1].find(aligner.closed[HALF0].entries[position0].tag);
        position2 = aligner.closed[TRACKS].find(aligner.closed[HALF0].entries[position0].tag);
        if (position1 >= 0 && position2 >= 0) begin
          half0  = aligner.closed[HALF0].entries[position0];
          half1  = aligner.closed[HALF1].entries[position1];
          tracks = aligner.closed[TRACKS].entries[position2];
          aligner.closed[HALF0].release_through(position0);
          aligner.closed[HALF1].release_through(position1);
          aligner.closed[TRACKS].release_through(position2);
          start_frame(half0, half1, tracks, 1);
          found = 1;
        end
      end
    end
  endfunction

  // Build slots from accepted words
  function automatic void accept_word(int stream, logic [63:0] word, logic [7:0] tag, bit last);
    vs_slot slot;

    slot = aligner.accept(stream, word, tag, last, cycle);
    if (slot == null)
      return;
    close_cycle_of[stream][slot.tag] = cycle;
    recent_tags.push_back(slot.tag);
    if (recent_tags.size() > 64)
      void'(recent_tags.pop_front());
    if (tolerant)
      match_complete_frames();
    else
      align_heads();
  endfunction

  // Print the first failing frame in full
  bit described = 0;

  function automatic void describe_frame(vs_frame_item item);
    if (described || item.dropped)
      return;
    described = 1;
    $display("DETAIL frame tag %0d closed at cycle %0d, %0d outcome(s) left:", item.tag, item.close_cycle,
             item.outcomes.size());
    foreach (item.outcomes[index])
      $display("DETAIL   set %0d %s: %0d candidates, decision %s", item.outcomes[index].epoch,
               config_text(epochs[item.outcomes[index].epoch]), item.outcomes[index].candidates.size(),
               decision_text(item.outcomes[index].decision));
    foreach (item.half0.words[index])
      $display("DETAIL   half 0 cluster %0d: %016h", index, item.half0.words[index]);
    foreach (item.half1.words[index])
      $display("DETAIL   half 1 cluster %0d: %016h", index, item.half1.words[index]);
    foreach (item.tracks.words[index])
      $display("DETAIL   track %0d: %08h", index, item.tracks.words[index][31:0]);
  endfunction

  // Candidate words
  function automatic void check_candidate(logic [63:0] word);
    vs_frame_item item;

    candidate_total++;
    if (recording)
      seen_candidates.push_back(word);

    while (1) begin
      if (candidate_index >= items.size()) begin
        bench_error($sformatf("unexpected candidate %s", candidate_text(word)));
        return;
      end
      item = items[candidate_index];
      if (item.dropped || item.skipped || !item.can_take_more()) begin
        candidate_index++;
        continue;
      end
      if (word[31:24] != item.tag && item.can_end_here()) begin
        item.keep_ending_here();
        candidate_index++;
        continue;
      end
      if (word[31:24] != item.tag && item.optional && item.candidates_seen == 0) begin
        candidate_index++;
        continue;
      end
      if (!item.keep_matching_candidate(word)) begin
        bench_error($sformatf("candidate %0d of frame tag %0d: expected %s, got %s", item.candidates_seen,
                              item.tag, item.expected_candidate_text(), candidate_text(word)));
        describe_frame(item);
        item.candidates_seen++;
      end
      return;
    end
  endfunction

  // Decision words

  // Sets that give the same words can still give different counts, so count
  // the least over the outcomes left and keep the spread to the most
  function automatic void count_outcome(vs_frame_item item);
    vs_outcome outcome;
    longint    counts[COUNTER_COUNT];
    longint    least[COUNTER_COUNT];
    longint    most[COUNTER_COUNT];

    foreach (item.outcomes[index]) begin
      outcome   = item.outcomes[index];
      counts[0] = 1;
      counts[1] = 0;
      counts[2] = outcome.pairs;
      counts[3] = outcome.candidates.size();
      counts[4] = outcome.lost_count;
      counts[5] = outcome.overflow_count;
      counts[6] = outcome.input_error ? 1 : 0;
      foreach (counts[counter]) begin
        if (index == 0 || counts[counter] < least[counter])
          least[counter] = counts[counter];
        if (index == 0 || counts[counter] > most[counter])
          most[counter] = counts[counter];
      end
    end

    expected.frames     += 32'(least[0]);
    expected.pairs      += 32'(least[2]);
    expected.candidates += 32'(least[3]);
    expected.lost       += 32'(least[4]);
    expected.overflow   += 32'(least[5]);
    expected.errors     += 32'(least[6]);
    foreach (spread[counter])
      spread[counter] += most[counter] - least[counter];
  endfunction

  function automatic bit recent_tag(logic [4:0] tag5);
    foreach (recent_tags[index])
      if (recent_tags[index][4:0] == tag5)
        return 1;
    return 0;
  endfunction

  function automatic void check_decision(logic [15:0] word);
    vs_frame_item item;
    longint       latency;

    decision_total++;
    if (recording)
      seen_decisions.push_back(word);
    if (verbose)
      $display("BENCH cycle %0d: decision %s", cycle, decision_text(word));

    // Drops after stream loss depend on timing, so only their form is checked
    if (tolerant && word[14]) begin
      if (word != decision_word(0, {3'b000, word[11:7]}, 0, 0, 1, 0))
        bench_error($sformatf("dropped-frame decision %s has more than the dropped flag", decision_text(word)));
      if (!recent_tag(word[11:7]))
        bench_error($sformatf("dropped-frame decision %s names no recent frame", decision_text(word)));
      expected.dropped += 1;
      if (first_drop_cycle < 0)
        first_drop_cycle = cycle;
      return;
    end

    while (1) begin
      if (decision_index >= items.size()) begin
        bench_error($sformatf("unexpected decision %s", decision_text(word)));
        return;
      end
      item = items[decision_index];
      if (item.optional && word[11:7] != item.tag[4:0] && item.candidates_seen == 0) begin
        item.skipped = 1;
        decision_index++;
        continue;
      end
      break;
    end
    decision_index++;
    item.decided        = 1;
    item.decision_cycle = cycle;

    if (item.dropped) begin
      if (word != item.drop_decision)
        bench_error($sformatf("decision of dropped frame tag %0d: expected %s, got %s", item.tag,
                              decision_text(item.drop_decision), decision_text(word)));
      expected.dropped += 1;
      return;
    end

    if (item.outcomes.size() == 0) begin
      bench_error($sformatf("decision %s of frame tag %0d, which has no outcome left", decision_text(word), item.tag));
      return;
    end
    if (!item.keep_matching_decision(word)) begin
      bench_error($sformatf("decision of frame tag %0d: expected %s, got %s (%0d candidates delivered)", item.tag,
                            decision_text(item.outcomes[0].decision), decision_text(word), item.candidates_seen));
      describe_frame(item);
      count_outcome(item);
      return;
    end
    count_outcome(item);
    raise_floor(item.first_epoch());

    latency = cycle - item.close_cycle;
    if (measure_latency && latency > worst_latency)
      worst_latency = latency;
    decision_cycles.push_back(cycle);
  endfunction

  // Pending work
  function automatic void retire();
    while (retired_index < items.size() && retired_index < decision_index &&
           items[retired_index].candidates_complete())
      retired_index++;
  endfunction

  function automatic bit idle();
    retire();
    if (retired_index != items.size())
      return 0;
    return tolerant || aligner.waiting() == 0;
  endfunction

  function automatic string pending_text();
    vs_frame_item item;
    retire();
    if (retired_index < items.size()) begin
      item = items[retired_index];
      return $sformatf("%0d frames open, first tag %0d (%s, decided %0d, %0d candidates seen, expected %s)",
                       items.size() - retired_index, item.tag, item.dropped ? "dropped" : "processed",
                       item.decided, item.candidates_seen,
                       item.dropped ? "drop" : item.expected_candidate_text());
    end
    return $sformatf("closed slots waiting: %0d %0d %0d", aligner.closed[HALF0].size(), aligner.closed[HALF1].size(),
                     aligner.closed[TRACKS].size());
  endfunction

  function automatic int item_count();
    return items.size();
  endfunction

  function automatic int decision_count();
    return decision_cycles.size();
  endfunction

  function automatic longint decision_cycle_at(int index);
    return decision_cycles[index];
  endfunction

  function automatic int pairs_of(int index);
    if (index >= items.size() || items[index].dropped || items[index].outcomes.size() == 0)
      return 0;
    return items[index].outcomes[0].pairs;
  endfunction

  function automatic bit all_decided();
    return decision_index == items.size();
  endfunction

  function automatic void start_recording();
    seen_candidates.delete();
    seen_decisions.delete();
    recording = 1;
  endfunction

  function automatic logic [31:0] expected_counter(int index);
    case (index)
      0:       return expected.frames;
      1:       return expected.dropped;
      2:       return expected.pairs;
      3:       return expected.candidates;
      4:       return expected.lost;
      5:       return expected.overflow;
      default: return expected.errors;
    endcase
  endfunction

  function automatic longint counter_spread(int index);
    return spread[index];
  endfunction

  function automatic int skipped_after(int first_item);
    int count;
    count = 0;
    for (int index = first_item; index < items.size(); index++)
      if (items[index].skipped)
        count++;
    return count;
  endfunction

  // Outputs that must stay quiet in reset
  function automatic void check_reset_outputs();
    if (cluster0_ready !== 1'b0 || cluster1_ready !== 1'b0 || track_ready !== 1'b0)
      bench_error($sformatf("stream ready high during core reset (%b%b%b)", cluster0_ready, cluster1_ready,
                            track_ready));
    if (merger_candidate_valid !== 1'b0 || merger_decision_valid !== 1'b0)
      bench_error("merger valid high during core reset");
  endfunction

  function automatic void check_outputs();
    if ($isunknown({cluster0_ready, cluster1_ready, track_ready, merger_candidate_valid, merger_decision_valid}))
      bench_error("unknown value on a ready or valid output");

    if (first_ready_cycle < 0 && (cluster0_ready || cluster1_ready || track_ready))
      first_ready_cycle = cycle;

    if (merger_candidate_valid === 1'b1) begin
      if (read_history[1] !== 1'b1)
        bench_error("merger_candidate_valid without merger_read two cycles earlier");
      if ($isunknown(merger_candidate))
        bench_error("unknown bits in a delivered candidate");
      check_candidate(merger_candidate);
    end
    else if (!was_in_reset && merger_candidate !== previous_candidate)
      bench_error($sformatf("merger_candidate changed from %016h to %016h without valid", previous_candidate,
                            merger_candidate));

    if (merger_decision_valid === 1'b1) begin
      if ($isunknown(merger_decision))
        bench_error("unknown bits in a decision word");
      check_decision(merger_decision);
    end
    else if (!was_in_reset && merger_decision !== previous_decision)
      bench_error($sformatf("merger_decision changed from %04h to %04h without valid", previous_decision,
                            merger_decision));
  endfunction

  always @(posedge core_clk) begin
    cycle++;
    if (!core_rst_n) begin
      if (!in_reset) begin
        in_reset = 1;
        flush();
      end
      check_reset_outputs();
      read_history = '0;
      was_in_reset = 1;
    end
    else begin
      if (in_reset) begin
        in_reset      = 0;
        active        = 1;
        release_cycle = cycle;
      end
      if (active) begin
        if (cluster0_valid && cluster0_ready)
          accept_word(HALF0, cluster0_data, cluster0_data[CLUSTER_TAG_LSB +: TAG_WIDTH], cluster0_last);
        if (cluster1_valid && cluster1_ready)
          accept_word(HALF1, cluster1_data, cluster1_data[CLUSTER_TAG_LSB +: TAG_WIDTH], cluster1_last);
        if (track_valid && track_ready)
          accept_word(TRACKS, {32'd0, track_data}, track_tag, track_last);
        check_outputs();
      end
      read_history = {read_history[0], merger_read};
      was_in_reset = !active;
    end
    previous_candidate = merger_candidate;
    previous_decision  = merger_decision;
  end

endmodule
