// Stream slots and head alignment

class vs_aligner;

  vs_slot      open_slot[3];
  vs_slot_fifo closed[3];
  bit          discard[3];

  function new();
    for (int stream = 0; stream < 3; stream++)
      closed[stream] = new();
    clear();
  endfunction

  // Forget every slot; each stream then discards its first frame
  function void clear();
    for (int stream = 0; stream < 3; stream++) begin
      open_slot[stream] = null;
      closed[stream].clear();
      discard[stream] = 1;
    end
  endfunction

  // Add an accepted word and return the slot that it closes, if any
  function vs_slot accept(int stream, logic [63:0] word, logic [7:0] tag, bit last, longint cycle);
    vs_slot slot;
    bit     empty;

    if (discard[stream]) begin
      if (last)
        discard[stream] = 0;
      return null;
    end

    if (open_slot[stream] == null)
      open_slot[stream] = new(tag);
    empty = (stream == 2) ? word[TRACK_EMPTY_BIT] : word[CLUSTER_EMPTY_BIT];
    if (!empty)
      open_slot[stream].add(word, (stream == 2) ? TRACKS_PER_FRAME : CLUSTERS_PER_SLOT);
    if (!last)
      return null;

    slot = open_slot[stream];
    slot.close_cycle = cycle;
    closed[stream].push(slot);
    open_slot[stream] = null;
    return slot;
  endfunction

  // Compare the head tags once: 0 when some head is missing, 1 when the
  // frame starts, 2 when the oldest tag is dropped
  function int step(output vs_slot half0, output vs_slot half1, output vs_slot tracks, output logic [7:0] drop_tag);
    logic [7:0] tag0, tag1, tag2;
    int         difference1, difference2, lowest;

    half0    = null;
    half1    = null;
    tracks   = null;
    drop_tag = '0;
    if (closed[0].size() == 0 || closed[1].size() == 0 || closed[2].size() == 0)
      return 0;

    tag0 = closed[0].head().tag;
    tag1 = closed[1].head().tag;
    tag2 = closed[2].head().tag;
    if (tag0 == tag1 && tag1 == tag2) begin
      half0  = closed[0].pop();
      half1  = closed[1].pop();
      tracks = closed[2].pop();
      return 1;
    end

    difference1 = tag_difference(tag1, tag0);
    difference2 = tag_difference(tag2, tag0);
    lowest = 0;
    if (difference1 < lowest)
      lowest = difference1;
    if (difference2 < lowest)
      lowest = difference2;
    if (lowest == 0)
      void'(closed[0].pop());
    if (difference1 == lowest)
      void'(closed[1].pop());
    if (difference2 == lowest)
      void'(closed[2].pop());
    drop_tag = tag0 + 8'(lowest);
    return 2;
  endfunction

  function int waiting();
    return closed[0].size() + closed[1].size() + closed[2].size();
  endfunction

endclass
