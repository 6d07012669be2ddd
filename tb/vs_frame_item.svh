// Expected decision in frame order

class vs_frame_item;

  bit          dropped;
  logic [7:0]  tag;
  logic [15:0] drop_decision;
  vs_outcome   outcomes[$];
  vs_slot      half0;
  vs_slot      half1;
  vs_slot      tracks;
  int          candidates_seen;
  bit          decided;
  bit          optional;
  bit          skipped;
  longint      close_cycle;
  longint      decision_cycle;

  function new(logic [7:0] frame_tag, bit is_dropped);
    tag             = frame_tag;
    dropped         = is_dropped;
    drop_decision   = decision_word(0, frame_tag, 0, 0, 1, 0);
    candidates_seen = 0;
    decided         = 0;
    optional        = 0;
    skipped         = 0;
    close_cycle     = 0;
    decision_cycle  = 0;
  endfunction

  function bit can_take_more();
    foreach (outcomes[index])
      if (outcomes[index].candidates.size() > candidates_seen)
        return 1;
    return 0;
  endfunction

  function bit can_end_here();
    foreach (outcomes[index])
      if (outcomes[index].candidates.size() == candidates_seen)
        return 1;
    return 0;
  endfunction

  // Keep the outcomes that end after the candidates seen so far
  function void keep_ending_here();
    vs_outcome kept[$];
    foreach (outcomes[index])
      if (outcomes[index].candidates.size() == candidates_seen)
        kept.push_back(outcomes[index]);
    outcomes = kept;
  endfunction

  // Keep the outcomes whose next candidate is this word
  function bit keep_matching_candidate(logic [63:0] word);
    vs_outcome kept[$];
    foreach (outcomes[index])
      if (outcomes[index].candidates.size() > candidates_seen)
        if (outcomes[index].candidates[candidates_seen] == word)
          kept.push_back(outcomes[index]);
    if (kept.size() == 0)
      return 0;
    outcomes = kept;
    candidates_seen++;
    return 1;
  endfunction

  function bit keep_matching_decision(logic [15:0] word);
    vs_outcome kept[$];
    foreach (outcomes[index])
      if (outcomes[index].decision == word && outcomes[index].candidates.size() >= candidates_seen)
        kept.push_back(outcomes[index]);
    if (kept.size() == 0)
      return 0;
    outcomes = kept;
    return 1;
  endfunction

  // Drop outcomes of configuration sets older than the given one
  function void keep_from_epoch(int first_epoch);
    vs_outcome kept[$];
    foreach (outcomes[index])
      if (outcomes[index].epoch >= first_epoch)
        kept.push_back(outcomes[index]);
    outcomes = kept;
  endfunction

  function int first_epoch();
    int lowest;
    lowest = outcomes[0].epoch;
    foreach (outcomes[index])
      if (outcomes[index].epoch < lowest)
        lowest = outcomes[index].epoch;
    return lowest;
  endfunction

  function bit candidates_complete();
    if (dropped || skipped)
      return 1;
    return decided && outcomes.size() > 0 && outcomes[0].candidates.size() == candidates_seen;
  endfunction

  function string expected_candidate_text();
    if (outcomes.size() == 0)
      return "no outcome left";
    if (outcomes[0].candidates.size() > candidates_seen)
      return candidate_text(outcomes[0].candidates[candidates_seen]);
    return "end of frame";
  endfunction

endclass
