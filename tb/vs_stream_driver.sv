// Stream source

module vs_stream_driver
  import vs_tb_pkg::*;
#(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  output logic             valid,
  input  logic             ready,
  output logic             last,
  output logic [WIDTH-1:0] data
);

  logic [WIDTH:0] words[$];
  int             gap_percent = 0;
  int             gap_longest = 1;
  int             hold_cycles = 0;
  int             gap_left    = 0;
  longint         accepted    = 0;
  longint         stalled     = 0;
  bit             taken       = 0;
  longint unsigned own_random = 64'h1;

  initial begin
    valid = 0;
    last  = 0;
    data  = '0;
  end

  function automatic void push(logic [WIDTH-1:0] word, bit is_last);
    words.push_back({is_last, word});
  endfunction

  function automatic int pending();
    return words.size();
  endfunction

  function automatic void seed(int unsigned run_seed, int unsigned stream);
    own_random = seeded_state(run_seed, stream);
  endfunction

  function automatic void set_gaps(int percent, int longest);
    gap_percent = percent;
    gap_longest = longest;
  endfunction

  function automatic logic [WIDTH-1:0] filler();
    logic [63:0] value;
    value = {next_random(own_random), next_random(own_random)};
    return WIDTH'(value);
  endfunction

  // Offer words in order and keep each one offered until it is taken
  always @(posedge clk) begin
    taken = valid && ready;
    if (taken) begin
      void'(words.pop_front());
      accepted++;
      if (gap_percent > 0 && range_from(own_random, 0, 99) < gap_percent)
        gap_left = range_from(own_random, 1, gap_longest);
    end
    else if (valid)
      stalled++;

    if (valid && !taken) begin
      valid <= 1;
    end
    else if (hold_cycles > 0 || gap_left > 0 || words.size() == 0) begin
      if (hold_cycles > 0)
        hold_cycles--;
      else if (gap_left > 0)
        gap_left--;
      valid <= 0;
      last  <= range_from(own_random, 0, 1) == 1;
      data  <= filler();
    end
    else begin
      valid <= 1;
      last  <= words[0][WIDTH];
      data  <= words[0][WIDTH-1:0];
    end
  end

endmodule
