// AHB-Lite slave and register bank

module vs_ahb_regs
  import vs_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // AHB-Lite
  input  logic        hsel,
  input  logic [7:0]  haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  // Configuration transfer, fabric side
  output config_t     holding,
  output logic        config_request,
  input  logic        config_acknowledge,
  input  logic        core_waiting,

  // Counter transfer, fabric side
  input  counters_t   snapshot,
  input  logic        snapshot_request,
  output logic        snapshot_acknowledge
);

  // Word index of each register
  localparam logic [5:0] CONTROL_INDEX    = 6'h00;
  localparam logic [5:0] STATUS_INDEX     = 6'h01;
  localparam logic [5:0] WINDOW_XY_INDEX  = 6'h02;
  localparam logic [5:0] WINDOW_T_INDEX   = 6'h03;
  localparam logic [5:0] Q_MIN_INDEX      = 6'h04;
  localparam logic [5:0] Q_MAX_INDEX      = 6'h05;
  localparam logic [5:0] K_PT_INDEX       = 6'h06;
  localparam logic [5:0] FRAMES_INDEX     = 6'h08;
  localparam logic [5:0] DROPPED_INDEX    = 6'h09;
  localparam logic [5:0] PAIRS_INDEX      = 6'h0A;
  localparam logic [5:0] CANDIDATES_INDEX = 6'h0B;
  localparam logic [5:0] LOST_INDEX       = 6'h0C;
  localparam logic [5:0] OVERFLOW_INDEX   = 6'h0D;
  localparam logic [5:0] ERRORS_INDEX     = 6'h0E;

  logic        take;
  logic        data_write;
  logic [5:0]  data_index;
  logic [31:0] read_word;

  logic        write_control;
  logic        write_status;
  logic        write_window_xy;
  logic        write_window_t;
  logic        write_q_min;
  logic        write_q_max;
  logic        write_k_pt;

  logic [10:0] window_x;
  logic [10:0] window_y;
  logic [7:0]  window_t;
  logic [29:0] q_min;
  logic [29:0] q_max;
  logic [19:0] k_pt;
  config_t     registers;
  config_t     registers_next;
  logic        window_xy_clk;
  logic        window_t_clk;
  logic        q_min_clk;
  logic        q_max_clk;
  logic        k_pt_clk;

  logic        acknowledge_sync;
  logic        waiting_sync;
  logic        load_pending;
  logic        releasing;
  logic        applied;
  logic        apply_error;
  logic        busy;
  logic        apply_write;
  logic        apply_accept;
  logic        load;
  logic        resend;
  logic        load_pending_next;
  logic        request_next;
  logic        releasing_next;
  logic        applied_next;
  logic        apply_error_next;
  logic        holding_clk;
  logic        reset_pending;
  config_t     holding_source;

  logic        snapshot_request_sync;
  logic        capture;
  counters_t   copies;
  counters_t   copies_next;
  logic        copies_clk;

  assign hreadyout = 1'b1;
  assign hresp = 1'b0;

  // Take the address phase
  assign take = hsel & hready & htrans[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_write <= 1'b0;
      data_index <= 6'd0;
    end else begin
      data_write <= take & hwrite & (hsize == 3'd2);
      data_index <= haddr[7:2];
    end
  end

  // Decode the data phase writes
  assign write_control = data_write & (data_index == CONTROL_INDEX);
  assign write_status = data_write & (data_index == STATUS_INDEX);
  assign write_window_xy = data_write & (data_index == WINDOW_XY_INDEX);
  assign write_window_t = data_write & (data_index == WINDOW_T_INDEX);
  assign write_q_min = data_write & (data_index == Q_MIN_INDEX);
  assign write_q_max = data_write & (data_index == Q_MAX_INDEX);
  assign write_k_pt = data_write & (data_index == K_PT_INDEX);

  // Write the configuration registers
  vs_clock_gate u_window_xy_gate (
    .clk       (clk),
    .enable    (write_window_xy),
    .scan_en   (scan_en),
    .gated_clk (window_xy_clk)
  );

  always_ff @(posedge window_xy_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_x <= CONFIG_RESET.window_x;
      window_y <= CONFIG_RESET.window_y;
    end else begin
      window_x <= hwdata[10:0];
      window_y <= hwdata[26:16];
    end
  end

  vs_clock_gate u_window_t_gate (
    .clk       (clk),
    .enable    (write_window_t),
    .scan_en   (scan_en),
    .gated_clk (window_t_clk)
  );

  always_ff @(posedge window_t_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_t <= CONFIG_RESET.window_t;
    end else begin
      window_t <= hwdata[7:0];
    end
  end

  vs_clock_gate u_q_min_gate (
    .clk       (clk),
    .enable    (write_q_min),
    .scan_en   (scan_en),
    .gated_clk (q_min_clk)
  );

  always_ff @(posedge q_min_clk or negedge rst_n) begin
    if (!rst_n) begin
      q_min <= CONFIG_RESET.q_min;
    end else begin
      q_min <= hwdata[29:0];
    end
  end

  vs_clock_gate u_q_max_gate (
    .clk       (clk),
    .enable    (write_q_max),
    .scan_en   (scan_en),
    .gated_clk (q_max_clk)
  );

  always_ff @(posedge q_max_clk or negedge rst_n) begin
    if (!rst_n) begin
      q_max <= CONFIG_RESET.q_max;
    end else begin
      q_max <= hwdata[29:0];
    end
  end

  vs_clock_gate u_k_pt_gate (
    .clk       (clk),
    .enable    (write_k_pt),
    .scan_en   (scan_en),
    .gated_clk (k_pt_clk)
  );

  always_ff @(posedge k_pt_clk or negedge rst_n) begin
    if (!rst_n) begin
      k_pt <= CONFIG_RESET.k_pt;
    end else begin
      k_pt <= hwdata[19:0];
    end
  end

  assign registers = '{
    window_x: window_x,
    window_y: window_y,
    window_t: window_t,
    q_min:    q_min,
    q_max:    q_max,
    k_pt:     k_pt
  };

  // Work out the register values after this data phase, for reads
  always_comb begin
    registers_next = registers;
    if (write_window_xy) begin
      registers_next.window_x = hwdata[10:0];
      registers_next.window_y = hwdata[26:16];
    end
    if (write_window_t) begin
      registers_next.window_t = hwdata[7:0];
    end
    if (write_q_min) begin
      registers_next.q_min = hwdata[29:0];
    end
    if (write_q_max) begin
      registers_next.q_max = hwdata[29:0];
    end
    if (write_k_pt) begin
      registers_next.k_pt = hwdata[19:0];
    end
  end

  // Synchronize the core side. The acknowledge reads high until its
  // synchronizer has refilled after a reset, so that a stale acknowledge
  // cannot let the holding register change.
  vs_sync #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (config_acknowledge),
    .q     (acknowledge_sync)
  );

  vs_sync u_waiting_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_waiting),
    .q     (waiting_sync)
  );

  // Send the configuration. busy stays high until the acknowledge has fallen
  // again, so that an accepted apply finds the handshake idle and loads the
  // set at once, before any later register write.
  assign busy = load_pending | config_request | releasing;
  assign apply_write = write_control & hwdata[0];
  assign apply_accept = apply_write & ~busy;
  assign load = load_pending & ~config_request & ~acknowledge_sync;
  assign resend = waiting_sync & ~busy & ~acknowledge_sync & ~apply_write;

  always_comb begin
    load_pending_next = apply_accept | (load_pending & ~load);
    request_next = config_request;
    if (config_request && acknowledge_sync) begin
      request_next = 1'b0;
    end else if (load || resend) begin
      request_next = 1'b1;
    end
    releasing_next = acknowledge_sync & (releasing | config_request);
    applied_next = applied;
    if (apply_accept) begin
      applied_next = 1'b0;
    end else if (releasing && !acknowledge_sync) begin
      applied_next = 1'b1;
    end
    apply_error_next = apply_error;
    if (apply_write && busy) begin
      apply_error_next = 1'b1;
    end else if (write_status && hwdata[2]) begin
      apply_error_next = 1'b0;
    end
  end

  // Start with the reset set pending, so that a fabric reset sends it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_pending <= 1'b1;
      config_request <= 1'b0;
      releasing <= 1'b0;
      applied <= 1'b0;
      apply_error <= 1'b0;
    end else begin
      load_pending <= load_pending_next;
      config_request <= request_next;
      releasing <= releasing_next;
      applied <= applied_next;
      apply_error <= apply_error_next;
    end
  end

  // Load the holding register. It has no reset, so that a reset cannot
  // change it while the core captures it.
  vs_clock_gate u_holding_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (holding_clk)
  );

  // Send the reset values after a fabric reset, even when software writes a
  // register before the handshake lets the load happen
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_pending <= 1'b1;
    end else if (load) begin
      reset_pending <= 1'b0;
    end
  end

  assign holding_source = reset_pending ? CONFIG_RESET : registers;

  always_ff @(posedge holding_clk) begin
    holding <= holding_source;
  end

  // Copy the counters on each new request
  vs_sync u_snapshot_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (snapshot_request),
    .q     (snapshot_request_sync)
  );

  assign capture = snapshot_request_sync & ~snapshot_acknowledge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_acknowledge <= 1'b0;
    end else begin
      snapshot_acknowledge <= snapshot_request_sync;
    end
  end

  vs_clock_gate u_copies_gate (
    .clk       (clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (copies_clk)
  );

  always_ff @(posedge copies_clk or negedge rst_n) begin
    if (!rst_n) begin
      copies <= '0;
    end else begin
      copies <= snapshot;
    end
  end

  assign copies_next = capture ? snapshot : copies;

  // Select the read data
  always_comb begin
    read_word = 32'd0;
    case (haddr[7:2])
      STATUS_INDEX:     read_word = {28'd0, waiting_sync, apply_error_next, applied_next, load_pending_next | request_next | releasing_next};
      WINDOW_XY_INDEX:  read_word = {5'd0, registers_next.window_y, 5'd0, registers_next.window_x};
      WINDOW_T_INDEX:   read_word = {24'd0, registers_next.window_t};
      Q_MIN_INDEX:      read_word = {2'd0, registers_next.q_min};
      Q_MAX_INDEX:      read_word = {2'd0, registers_next.q_max};
      K_PT_INDEX:       read_word = {12'd0, registers_next.k_pt};
      FRAMES_INDEX:     read_word = copies_next.frames;
      DROPPED_INDEX:    read_word = copies_next.dropped;
      PAIRS_INDEX:      read_word = copies_next.pairs;
      CANDIDATES_INDEX: read_word = copies_next.candidates;
      LOST_INDEX:       read_word = copies_next.lost;
      OVERFLOW_INDEX:   read_word = copies_next.overflow;
      ERRORS_INDEX:     read_word = copies_next.errors;
      default:          read_word = 32'd0;
    endcase
  end

  // Register the read data to meet the output budget
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hrdata <= 32'd0;
    end else if (take && !hwrite) begin
      hrdata <= read_word;
    end else begin
      hrdata <= 32'd0;
    end
  end

endmodule
