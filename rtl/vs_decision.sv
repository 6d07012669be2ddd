// Decision words

module vs_decision
  import vs_pkg::*;
#(
  parameter int LANES = 1
) (
  input  logic               clk,
  input  logic               rst_n,

  // Frame records, in start and drop order
  input  logic               record_valid,
  input  logic               record_dropped,
  input  logic               record_list,
  input  logic [7:0]         record_tag,
  input  logic               record_error,
  output logic               record_ready,

  // Queue results, aligned with the lanes' candidates
  input  logic [LANES-1:0]   written,
  input  logic [LANES-1:0]   lost,
  input  logic [LANES-1:0]   candidate_list,

  // Frame end token from the lanes
  input  logic               end_valid,
  input  logic               end_list,
  input  logic               end_overflow,

  // Merger
  output logic [15:0]        merger_decision,
  output logic               merger_decision_valid
);

  localparam int DEPTH = 8;

  logic [2:0]             head;
  logic [2:0]             tail;
  logic [3:0]             fill;
  logic [DEPTH-1:0]       entry_complete;
  logic [DEPTH-1:0]       entry_open;
  logic [DEPTH-1:0]       entry_list;
  logic [DEPTH-1:0]       entry_dropped;
  logic [DEPTH-1:0]       entry_error;
  logic [DEPTH-1:0]       entry_overflow;
  logic [DEPTH-1:0]       entry_lost;
  logic [DEPTH-1:0][4:0]  entry_tag;
  logic [DEPTH-1:0][6:0]  entry_count;

  logic [1:0][6:0]        list_count;
  logic [1:0]             list_lost;
  logic [1:0][1:0]        count_step;
  logic [1:0]             lost_step;
  logic [6:0]             final_count;
  logic                   final_lost;
  logic [2:0]             end_entry;
  logic [DEPTH-1:0]       open_next;
  logic [DEPTH-1:0]       list_next;
  logic [1:0][2:0]        oldest_open;
  logic [1:0][2:0]        oldest_open_next;
  logic [1:0][2:0]        second_open;
  logic [1:0]             any_open;

  logic                   push;
  logic                   pop;

  assign record_ready = ~fill[3];
  assign push = record_valid & record_ready;
  assign pop = entry_complete[head];

  // Sum this cycle's queue results per list
  always_comb begin
    count_step = '0;
    lost_step = 2'b00;
    for (int lane = 0; lane < LANES; lane++) begin
      count_step[candidate_list[lane]] = count_step[candidate_list[lane]] + 2'(written[lane]);
      lost_step[candidate_list[lane]] = lost_step[candidate_list[lane]] | lost[lane];
    end
  end

  // Include the candidates that arrive with the end token
  assign final_count = list_count[end_list] + 7'(count_step[end_list]);
  assign final_lost = list_lost[end_list] | lost_step[end_list];

  // Accumulate the frame in the lane, per list
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_count <= '0;
      list_lost <= 2'b00;
    end else begin
      for (int list = 0; list < 2; list++) begin
        if (end_valid && end_list == list[0]) begin
          list_count[list] <= 7'd0;
          list_lost[list] <= 1'b0;
        end else begin
          list_count[list] <= list_count[list] + 7'(count_step[list]);
          list_lost[list] <= list_lost[list] | lost_step[list];
        end
      end
    end
  end

  // Work out the open records after this cycle
  always_comb begin
    open_next = entry_open;
    list_next = entry_list;
    if (end_valid) begin
      open_next[end_entry] = 1'b0;
    end
    if (push) begin
      open_next[tail] = ~record_dropped;
      list_next[tail] = record_list;
    end
  end

  // Track the oldest open record of each list for the next end token. A frame
  // can start before the previous frame of its list has ended, because only
  // its veto waits for the list. The search runs on registers alone. The end
  // token then picks the second oldest, and a record pushed now is the
  // fallback because it is the newest.
  always_comb begin
    logic [2:0] index;
    logic [1:0] found;
    second_open = {tail, tail};
    any_open = 2'b00;
    found = 2'b00;
    for (int offset = 0; offset < DEPTH; offset++) begin
      index = head + 3'(offset);
      for (int list = 0; list < 2; list++) begin
        if (entry_open[index] && entry_list[index] == list[0]) begin
          any_open[list] = 1'b1;
          if (!found[list] && index != oldest_open[list]) begin
            second_open[list] = index;
            found[list] = 1'b1;
          end
        end
      end
    end
    for (int list = 0; list < 2; list++) begin
      if (end_valid && end_list == list[0]) begin
        oldest_open_next[list] = second_open[list];
      end else if (any_open[list]) begin
        oldest_open_next[list] = oldest_open[list];
      end else begin
        oldest_open_next[list] = tail;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      oldest_open <= '0;
    end else begin
      oldest_open <= oldest_open_next;
    end
  end

  assign end_entry = oldest_open[end_list];

  // Move the FIFO pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= 3'd0;
      tail <= 3'd0;
      fill <= 4'd0;
    end else begin
      if (push) begin
        tail <= tail + 3'd1;
      end
      if (pop) begin
        head <= head + 3'd1;
      end
      fill <= fill + 4'(push) - 4'(pop);
    end
  end

  // Mark records complete
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_complete <= '0;
      entry_open <= '0;
    end else begin
      if (pop) begin
        entry_complete[head] <= 1'b0;
      end
      if (push) begin
        entry_complete[tail] <= record_dropped;
      end
      if (end_valid) begin
        entry_complete[end_entry] <= 1'b1;
      end
      entry_open <= open_next;
    end
  end

  // Store the record fields
  always_ff @(posedge clk) begin
    entry_list <= list_next;
    if (push) begin
      entry_dropped[tail] <= record_dropped;
      entry_error[tail] <= record_error & ~record_dropped;
      entry_tag[tail] <= record_tag[4:0];
      entry_overflow[tail] <= 1'b0;
      entry_lost[tail] <= 1'b0;
      entry_count[tail] <= 7'd0;
    end
    if (end_valid) begin
      entry_overflow[end_entry] <= end_overflow;
      entry_lost[end_entry] <= final_lost;
      entry_count[end_entry] <= final_count;
    end
  end

  // Send the head word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merger_decision_valid <= 1'b0;
    end else begin
      merger_decision_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      merger_decision <= {entry_error[head], entry_dropped[head], entry_lost[head], entry_overflow[head], entry_tag[head], entry_count[head]};
    end
  end

endmodule
