// Stream word formats

function automatic logic [63:0] cluster_word(int x, int y, int energy, int hit_time, logic [7:0] tag, bit empty);
  return {11'd0, empty, tag, 8'(hit_time), 14'(energy), 11'(y), 11'(x)};
endfunction

// Tag in bits 39:32, beside the track word
function automatic logic [39:0] track_word(int x, int y, int hit_time, bit arm, logic [7:0] tag, bit empty);
  return {tag, empty, arm, 8'(hit_time), 11'(y), 11'(x)};
endfunction
