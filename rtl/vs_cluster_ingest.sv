// Cluster ingest

module vs_cluster_ingest
  import vs_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        configured,

  // Stream
  input  logic        valid,
  output logic        ready,
  input  logic        last,
  input  logic [63:0] data,

  // Head slot
  output logic        head_closed,
  output logic        head_spare,
  output logic [7:0]  head_tag,
  output logic [5:0]  head_count,
  output logic        head_error,
  input  logic        head_release,

  // Veto reads
  input  logic        read_enable,
  input  logic [4:0]  read_index,
  output logic [43:0] read_data
);

  localparam int WORD_WIDTH = CLUSTER_EMPTY_BIT + 1;

  logic                  input_valid;
  logic                  input_last;
  logic [WORD_WIDTH-1:0] input_word;

  logic [1:0]            skid_count;
  logic [1:0]            skid_count_next;
  logic                  skid_last0;
  logic                  skid_last1;
  logic [WORD_WIDTH-1:0] skid_word0;
  logic [WORD_WIDTH-1:0] skid_word1;
  logic                  skid_clk0;
  logic                  skid_clk1;
  logic                  skid_pop;
  logic                  skid_push;
  logic                  push_second;

  logic                  word_valid;
  logic                  word_last;
  logic [WORD_WIDTH-1:0] word;
  logic [7:0]            word_tag;
  logic                  word_empty;
  logic                  consume;

  logic                  syncing;
  logic                  slot_open;
  logic [7:0]            open_tag;
  logic [5:0]            open_count;
  logic                  open_error;
  logic [3:0]            open_slot;
  logic [3:0]            head_slot;
  logic [4:0]            closed_count;
  logic [4:0]            closed_next;

  logic                  take;
  logic                  store;
  logic                  excess;
  logic                  close;
  logic [7:0]            tag_now;
  logic [5:0]            count_now;
  logic                  error_now;
  logic                  taken_last;
  logic                  room;

  logic [7:0]            slot_tag [SLOTS];
  logic [5:0]            slot_count [SLOTS];
  logic                  slot_error [SLOTS];

  logic                  memory_enable;
  logic [8:0]            memory_address;
  logic [63:0]           memory_write_data;
  logic [63:0]           memory_read_data;
  logic                  read_pending;
  logic                  capture_clk;
  logic                  unused_bits;

  // Register the port at once
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= valid & ready;
    end
  end

  always_ff @(posedge clk) begin
    input_last <= last;
    input_word <= data[WORD_WIDTH-1:0];
  end

  // Pick the oldest waiting word
  assign word_valid = (skid_count != 2'd0) | input_valid;
  assign word_last = (skid_count != 2'd0) ? skid_last0 : input_last;
  assign word = (skid_count != 2'd0) ? skid_word0 : input_word;
  assign word_tag = word[CLUSTER_TAG_LSB +: TAG_WIDTH];
  assign word_empty = word[CLUSTER_EMPTY_BIT];

  // Give veto reads the SRAM port
  assign consume = word_valid & ~read_enable;

  // Queue words that meet a read
  assign skid_pop = consume & (skid_count != 2'd0);
  assign skid_push = input_valid & ((skid_count != 2'd0) | read_enable);
  assign push_second = (skid_count == 2'd1) & ~skid_pop;
  assign skid_count_next = skid_count + {1'b0, skid_push} - {1'b0, skid_pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
    end else begin
      skid_count <= skid_count_next;
    end
  end

  vs_clock_gate u_skid_gate0 (
    .clk       (clk),
    .enable    ((skid_push & ~push_second) | skid_pop),
    .scan_en   (scan_en),
    .gated_clk (skid_clk0)
  );

  vs_clock_gate u_skid_gate1 (
    .clk       (clk),
    .enable    (skid_push & push_second),
    .scan_en   (scan_en),
    .gated_clk (skid_clk1)
  );

  always_ff @(posedge skid_clk0) begin
    skid_last0 <= (skid_count == 2'd2) ? skid_last1 : input_last;
    skid_word0 <= (skid_count == 2'd2) ? skid_word1 : input_word;
  end

  always_ff @(posedge skid_clk1) begin
    skid_last1 <= input_last;
    skid_word1 <= input_word;
  end

  // Sort the word into the open slot
  assign take = consume & ~syncing;
  assign tag_now = slot_open ? open_tag : word_tag;
  assign store = take & ~word_empty & ~open_count[5];
  assign excess = take & ~word_empty & open_count[5];
  assign close = take & word_last;
  assign count_now = open_count + {5'd0, store};
  assign error_now = open_error | excess;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      syncing <= 1'b1;
      slot_open <= 1'b0;
      open_count <= 6'd0;
      open_error <= 1'b0;
      open_slot <= 4'd0;
      head_slot <= 4'd0;
      closed_count <= 5'd0;
    end else begin
      if (consume & syncing & word_last) begin
        syncing <= 1'b0;
      end
      if (close) begin
        slot_open <= 1'b0;
        open_count <= 6'd0;
        open_error <= 1'b0;
        open_slot <= open_slot + 4'd1;
      end else if (take) begin
        slot_open <= 1'b1;
        open_count <= count_now;
        open_error <= error_now;
      end
      if (head_release) begin
        head_slot <= head_slot + 4'd1;
      end
      closed_count <= closed_next;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      open_tag <= tag_now;
    end
  end

  // Count closed slots
  always_comb begin
    case ({close, head_release})
      2'b10: closed_next = closed_count + 5'd1;
      2'b01: closed_next = closed_count - 5'd1;
      default: closed_next = closed_count;
    endcase
  end

  // Record the slot when it closes
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic       slot_clk;
    logic [7:0] tag_q;
    logic [5:0] count_q;
    logic       error_q;

    vs_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (close & (open_slot == slot)),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      tag_q <= tag_now;
      count_q <= count_now;
      error_q <= error_now;
    end

    assign slot_tag[slot] = tag_q;
    assign slot_count[slot] = count_q;
    assign slot_error[slot] = error_q;
  end

  // Load the head slot registers
  always_ff @(posedge clk) begin
    head_tag <= slot_tag[head_slot];
    head_count <= slot_count[head_slot];
    head_error <= slot_error[head_slot];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_closed <= 1'b0;
      head_spare <= 1'b0;
    end else begin
      head_closed <= closed_count != 5'd0;
      head_spare <= closed_count > 5'd1;
    end
  end

  // Take a word only when its slot is sure to exist. A word taken in this
  // cycle with last set closes one more slot before the next word lands.
  assign taken_last = valid & ready & last;

  always_comb begin
    case ({close, head_release})
      2'b10: room = (closed_count < 5'd14) | ((closed_count == 5'd14) & ~taken_last);
      2'b01: room = (closed_count < 5'd16) | ~taken_last;
      default: room = (closed_count < 5'd15) | ((closed_count == 5'd15) & ~taken_last);
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= configured & (skid_count_next == 2'd0) & room;
    end
  end

  // Drive the SRAM port
  assign memory_enable = read_enable | store;
  assign memory_address = read_enable ? {head_slot, read_index} : {open_slot, open_count[4:0]};
  assign memory_write_data = {{(64 - CLUSTER_TAG_LSB){1'b0}}, word[CLUSTER_TAG_LSB-1:0]};

  vs_sram_512x64 u_sram (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (memory_enable),
    .write      (~read_enable),
    .address    (memory_address),
    .write_data (memory_write_data),
    .read_data  (memory_read_data)
  );

  // Capture read data at the macro. The access time leaves no room for logic
  // in front of this register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_enable;
    end
  end

  vs_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (read_pending),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data <= memory_read_data[43:0];
  end

  assign unused_bits = ^{data[63:WORD_WIDTH], memory_read_data[63:44]};

endmodule
