// Frame outcome under one configuration set

class vs_outcome;

  int          epoch;
  logic [63:0] candidates[$];
  logic [15:0] decision;
  int unsigned pairs;
  int unsigned overflow_count;
  int unsigned lost_count;
  bit          input_error;

  function new(int set_index);
    epoch          = set_index;
    decision       = '0;
    pairs          = 0;
    overflow_count = 0;
    lost_count     = 0;
    input_error    = 0;
  endfunction

  static function vs_outcome evaluate(vs_slot half0, vs_slot half1, vs_slot tracks, config_t settings,
                                      int set_index);
    vs_outcome    outcome;
    logic [63:0]  veto_order[$];
    neutral_t     neutral[$];
    bit           matched;
    lane_result_t result;
    bit           frame_limit;

    outcome = new(set_index);

    // Read clusters in veto order up to the frame limit
    foreach (half0.words[index])
      veto_order.push_back(half0.words[index]);
    foreach (half1.words[index])
      veto_order.push_back(half1.words[index]);
    frame_limit = veto_order.size() > CLUSTERS_PER_SLOT;
    while (veto_order.size() > CLUSTERS_PER_SLOT)
      void'(veto_order.pop_back());
    outcome.input_error = half0.error || half1.error || tracks.error || frame_limit;

    // Veto against every loaded track
    foreach (veto_order[cluster_index]) begin
      matched = 0;
      foreach (tracks.words[track_index])
        if (track_matches(veto_order[cluster_index], tracks.words[track_index], settings))
          matched = 1;
      if (!matched) begin
        if (neutral.size() < NEUTRAL_ENTRIES)
          neutral.push_back(neutral_from_cluster(veto_order[cluster_index]));
        else
          outcome.overflow_count++;
      end
    end

    // Evaluate pairs in issue order
    for (int index_a = 1; index_a < neutral.size(); index_a++)
      for (int index_b = 0; index_b < index_a; index_b++) begin
        result = evaluate_pair(neutral[index_a], neutral[index_b], settings);
        outcome.pairs++;
        if (result.pass)
          outcome.candidates.push_back(candidate_word(result, index_a, index_b, half0.tag));
      end

    outcome.decision = decision_word(outcome.candidates.size(), half0.tag, outcome.overflow_count != 0, 0, 0,
                                     outcome.input_error);
    return outcome;
  endfunction

  // Keep only the candidates that fit into the queue
  function void limit_to(int unsigned space);
    if (candidates.size() <= space)
      return;
    lost_count = candidates.size() - space;
    while (candidates.size() > space)
      void'(candidates.pop_back());
    decision[6:0] = 7'(candidates.size());
    decision[13]  = 1'b1;
  endfunction

  function int unsigned written();
    return candidates.size();
  endfunction

endclass
