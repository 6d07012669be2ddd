// Stream frame slot

class vs_slot;

  logic [7:0]  tag;
  logic [63:0] words[$];
  bit          error;
  longint      close_cycle;

  function new(logic [7:0] first_tag);
    tag         = first_tag;
    error       = 0;
    close_cycle = 0;
  endfunction

  // Store one word, or flag the slot when it is already full
  function void add(logic [63:0] word, int limit);
    if (words.size() < limit)
      words.push_back(word);
    else
      error = 1;
  endfunction

endclass
