// Stream source with flush

module survivor_stream #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  output logic             valid,
  input  logic             ready,
  output logic             last,
  output logic [WIDTH-1:0] data
);

  logic [WIDTH:0]  words[$];
  longint unsigned state         = 64'h1;
  int              gap_percent   = 0;
  int              gap_left      = 0;
  bit              flush_pending = 1'b0;
  longint          accepted      = 0;
  longint          lasts         = 0;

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

  function automatic void push(logic [WIDTH-1:0] word, bit is_last);
    words.push_back({is_last, word});
  endfunction

  // Drop every queued word and the word on the port at the next edge
  function automatic void flush();
    flush_pending = 1'b1;
  endfunction

  function automatic int pending();
    return words.size() + int'(valid) + int'(flush_pending);
  endfunction

  // Hold each word until it is taken, then wait a random gap
  always @(posedge clk) begin
    if (flush_pending) begin
      words.delete();
      valid <= 1'b0;
      gap_left = 0;
      flush_pending = 1'b0;
    end else begin
      if (valid && ready) begin
        accepted++;
        if (last)
          lasts++;
        if (gap_percent > 0 && draw() % 100 < gap_percent)
          gap_left = 1 + draw() % 4;
      end
      if (!(valid && !ready)) begin
        if (gap_left > 0) begin
          gap_left--;
          valid <= 1'b0;
        end else if (words.size() > 0) begin
          {last, data} <= words.pop_front();
          valid <= 1'b1;
        end else begin
          valid <= 1'b0;
        end
      end
    end
  end

endmodule
