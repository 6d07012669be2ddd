// Solver lane latency check

module vs_lane_latency
  import vs_tb_pkg::*;
(
  input logic        clk,
  input logic        rst_n,
  input logic        pair_valid,
  input logic [3:0]  pair_index_a,
  input logic [3:0]  pair_index_b,
  input logic [7:0]  pair_tag,
  input logic        pair_list,
  input logic        end_valid,
  input logic        candidate_valid,
  input logic [63:0] candidate,
  input logic        candidate_list,
  input logic        end_out_valid
);

  typedef struct packed {
    logic [16:0] key;
    longint      number;
    longint      cycle;
  } issue_t;

  longint      limit  = 20;
  bit          armed  = 0;
  longint      cycle  = 0;
  longint      issued = 0;
  issue_t      issues[$];
  longint      frame_ends[$];

  initial begin
    lane_checkers++;
    if ($value$plusargs("lane_latency_limit=%d", limit))
      $display("BENCH lane latency limit %0d cycles", limit);
  end

  // Match a write to the oldest pair of the same list, tag and indices
  function automatic void take_write();
    logic [16:0] key;
    int          found;
    longint      latency;

    key   = {candidate_list, candidate[31:16]};
    found = -1;
    for (int index = 0; index < issues.size() && found < 0; index++)
      if (issues[index].key == key)
        found = index;
    if (found < 0) begin
      bench_error($sformatf("lane latency: candidate %s matches no pair in the lane", candidate_text(candidate)));
      return;
    end

    // Pairs ahead of it failed the window or the momentum test
    lane_rejected += found;
    latency = cycle - issues[found].cycle;
    repeat (found + 1)
      void'(issues.pop_front());
    note_lane_latency(latency);
    if (latency > limit)
      bench_error($sformatf("lane latency: candidate %s written %0d cycles after its pair, limit %0d",
                            candidate_text(candidate), latency, limit));
  endfunction

  // Retire the pairs of a frame whose end token has left the lane
  function automatic void take_frame_end();
    longint boundary;

    if (frame_ends.size() == 0) begin
      bench_error("lane latency: frame end token leaves the lane without entering it");
      return;
    end
    boundary = frame_ends.pop_front();
    while (issues.size() > 0 && issues[0].number < boundary) begin
      void'(issues.pop_front());
      lane_rejected++;
    end
  endfunction

  // Only a reset seen by the lane arms the check. It also clears the pairs
  // in flight, because the lane drops them with its valid bits.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed = 1;
      issues.delete();
      frame_ends.delete();
    end
    else if (armed) begin
      cycle++;

      // Take the lane outputs before the inputs of the same edge
      if (candidate_valid)
        take_write();
      if (end_out_valid)
        take_frame_end();

      if (pair_valid) begin
        issues.push_back('{key: {pair_list, pair_tag, pair_index_a, pair_index_b}, number: issued, cycle: cycle});
        issued++;
      end
      if (end_valid)
        frame_ends.push_back(issued);
    end
  end

endmodule

// Bind into every solver lane
bind vs_solver_lane vs_lane_latency u_latency (
  .clk             (clk),
  .rst_n           (rst_n),
  .pair_valid      (pair_valid),
  .pair_index_a    (pair_index_a),
  .pair_index_b    (pair_index_b),
  .pair_tag        (pair_tag),
  .pair_list       (pair_list),
  .end_valid       (end_valid),
  .candidate_valid (candidate_valid),
  .candidate       (candidate),
  .candidate_list  (candidate_list),
  .end_out_valid   (end_out_valid)
);
