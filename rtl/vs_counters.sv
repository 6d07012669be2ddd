// Event counters

module vs_counters
  import vs_pkg::*;
#(
  parameter int LANES = 1
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // Events
  input  logic               event_frame,
  input  logic               event_drop,
  input  logic               event_error,
  input  logic               event_overflow,
  input  logic [LANES-1:0]   event_pair,
  input  logic [LANES-1:0]   event_written,
  input  logic [LANES-1:0]   event_lost,

  // Snapshot transfer, core side
  output counters_t          snapshot,
  output logic               snapshot_request,
  input  logic               snapshot_acknowledge
);

  counters_t        counters;
  logic [6:0][31:0] count;
  logic [6:0][1:0]  step;
  logic [6:0]       carry;
  logic             frame_seen;
  logic             drop_seen;
  logic             error_seen;
  logic             overflow_seen;
  logic [1:0]       pair_sum;
  logic [1:0]       written_sum;
  logic [1:0]       lost_sum;
  logic [1:0]       pair_step;
  logic [1:0]       written_step;
  logic [1:0]       lost_step;
  logic             acknowledge_sync;
  logic             snapshot_load;
  logic             snapshot_clk;

  // Add up the lane events
  always_comb begin
    pair_sum = 2'd0;
    written_sum = 2'd0;
    lost_sum = 2'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      pair_sum = pair_sum + 2'(event_pair[lane]);
      written_sum = written_sum + 2'(event_written[lane]);
      lost_sum = lost_sum + 2'(event_lost[lane]);
    end
  end

  // Register the events, so that each 32-bit increment has the whole cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_seen <= 1'b0;
      drop_seen <= 1'b0;
      error_seen <= 1'b0;
      overflow_seen <= 1'b0;
      pair_step <= 2'd0;
      written_step <= 2'd0;
      lost_step <= 2'd0;
    end else begin
      frame_seen <= event_frame;
      drop_seen <= event_drop;
      error_seen <= event_error;
      overflow_seen <= event_overflow;
      pair_step <= pair_sum;
      written_step <= written_sum;
      lost_step <= lost_sum;
    end
  end

  // Order the steps as the fields of counters_t
  assign step = {2'(frame_seen), 2'(drop_seen), pair_step, written_step, lost_step, 2'(overflow_seen), 2'(error_seen)};

  // Add in two halves and register the carry between them, so that no 32-bit
  // carry chain has to settle in one cycle. A count is exact while its carry is clear.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      carry <= '0;
    end else begin
      for (int index = 0; index < 7; index++) begin
        {carry[index], count[index][15:0]} <= {1'b0, count[index][15:0]} + 17'(step[index]);
        count[index][31:16] <= count[index][31:16] + 16'(carry[index]);
      end
    end
  end

  assign counters = count;

  // Read the acknowledge as high while the synchronizer refills after a
  // reset, so that a stale acknowledge from the fabric side cannot complete
  // a request that it never saw.
  vs_sync #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (snapshot_acknowledge),
    .q     (acknowledge_sync)
  );

  // Run the handshake, loading exact counts only
  assign snapshot_load = ~snapshot_request & ~acknowledge_sync & ~(|carry);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_request <= 1'b0;
    end else if (snapshot_load) begin
      snapshot_request <= 1'b1;
    end else if (acknowledge_sync) begin
      snapshot_request <= 1'b0;
    end
  end

  // Hold the snapshot while a request is outstanding
  vs_clock_gate u_snapshot_gate (
    .clk       (clk),
    .enable    (snapshot_load),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= counters;
  end

endmodule
