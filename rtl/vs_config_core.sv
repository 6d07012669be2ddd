// Configuration, core side

module vs_config_core
  import vs_pkg::*;
(
  input  logic     clk,
  input  logic     rst_n,
  input  logic     scan_en,

  // Transfer from the fabric side
  input  config_t  holding,
  input  logic     request,
  output logic     acknowledge,
  output logic     waiting,

  // Frame control
  output logic     configured,
  output logic     pending,
  input  logic     apply,
  output config_t  active
);

  config_t pending_set;
  logic    request_sync;
  logic    request_seen;
  logic    request_rise;
  logic    owed;
  logic    pending_clk;
  logic    active_clk;

  vs_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  assign request_rise = request_sync & ~request_seen;

  // Track the handshake. owed marks a pending set whose request is still
  // high, and only such a set earns an acknowledge when it is applied.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
      owed <= 1'b0;
      acknowledge <= 1'b0;
      pending <= 1'b0;
      configured <= 1'b0;
      waiting <= 1'b1;
    end else begin
      request_seen <= request_sync;
      owed <= request_rise | (owed & request_sync);
      acknowledge <= request_sync & (acknowledge | (apply & owed));
      pending <= request_rise | (pending & ~apply);
      if (apply) begin
        configured <= 1'b1;
        waiting <= 1'b0;
      end
    end
  end

  // Capture the holding register
  vs_clock_gate u_pending_gate (
    .clk       (clk),
    .enable    (request_rise),
    .scan_en   (scan_en),
    .gated_clk (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_set <= holding;
  end

  // Apply while frame control is idle
  vs_clock_gate u_active_gate (
    .clk       (clk),
    .enable    (apply),
    .scan_en   (scan_en),
    .gated_clk (active_clk)
  );

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= CONFIG_RESET;
    end else begin
      active <= pending_set;
    end
  end

endmodule
