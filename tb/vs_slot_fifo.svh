// Closed slots of one stream

class vs_slot_fifo;

  vs_slot entries[$];

  function void push(vs_slot slot);
    entries.push_back(slot);
  endfunction

  function vs_slot pop();
    return entries.pop_front();
  endfunction

  function vs_slot head();
    return entries[0];
  endfunction

  function int size();
    return entries.size();
  endfunction

  function void clear();
    entries.delete();
  endfunction

  // Return the position of the oldest slot with this tag, or -1
  function int find(logic [7:0] tag);
    foreach (entries[index])
      if (entries[index].tag == tag)
        return index;
    return -1;
  endfunction

  // Remove every slot up to and including the given position
  function void release_through(int position);
    for (int count = 0; count <= position; count++)
      void'(entries.pop_front());
  endfunction

endclass
