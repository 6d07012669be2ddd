// Random-gap stream source

module random_stream #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  output logic             valid,
  input  logic             ready,
  output logic             last,
  output logic [WIDTH-1:0] data
);

  logic [WIDTH:0]  words[$];
  longint unsigned state     = 64'h1;
  int              gap_percent = 20;
  int              gap_left  = 0;
  int              pause_left = 0;
  longint          accepted  = 0;

  initial begin
    valid = 1'b0;
    last  = 1'b0;
    data  = '0;
  end

  function automatic void seed(longint unsigned value, int percent);
    state = value | 64'h1;
    gap_percent = percent;
  endfunction

  function automatic int unsigned draw();
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state[47:16];
  endfunction

  // Stop offering words for a while, after the word on the port is taken
  function automatic void pause(int cycles);
    pause_left = cycles;
  endfunction

  function automatic void push(logic [WIDTH-1:0] word, bit is_last);
    words.push_back({is_last, word});
  endfunction

  function automatic int pending();
    return words.size() + int'(valid);
  endfunction

  // Hold each word until it is taken, then wait a random gap
  always @(posedge clk) begin
    if (valid && ready) begin
      accepted++;
      valid <= 1'b0;
      if (draw() % 100 < gap_percent)
        gap_left = 1 + draw() % ((draw() % 10 == 0) ? 60 : 4);
    end
    if (!(valid && !ready)) begin
      if (pause_left > 0 || gap_left > 0) begin
        if (pause_left > 0)
          pause_left--;
        else
          gap_left--;
        valid <= 1'b0;
        last <= draw() % 2;
        data <= WIDTH'({draw(), draw()});
      end else if (words.size() > 0) begin
        {last, data} <= words.pop_front();
        valid <= 1'b1;
      end else begin
        valid <= 1'b0;
        last <= draw() % 2;
        data <= WIDTH'({draw(), draw()});
      end
    end
  end

endmodule
