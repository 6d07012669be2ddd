// Candidate queue bank

module vs_queue_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Merger read, granted by the queue
  input  logic        read,
  input  logic [7:0]  read_address,

  // Candidate write
  input  logic        incoming_valid,
  input  logic [7:0]  incoming_address,
  input  logic [63:0] incoming_data,

  output logic        buffer_full,
  output logic [63:0] read_data
);

  logic        buffer_clk;
  logic [7:0]  buffer_address;
  logic [63:0] buffer_data;
  logic        write_request;
  logic [7:0]  write_address;
  logic [63:0] write_data;
  logic        memory_enable;
  logic        memory_write;
  logic [7:0]  memory_address;

  // Track the write buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_full <= 1'b0;
    end else begin
      buffer_full <= incoming_valid & (read | buffer_full);
    end
  end

  // Copy every incoming word into the buffer. The copy only counts when
  // buffer_full is set, and this keeps the late read off the gate enable.
  vs_clock_gate u_buffer_gate (
    .clk       (clk),
    .enable    (incoming_valid),
    .scan_en   (scan_en),
    .gated_clk (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer_address <= incoming_address;
    buffer_data <= incoming_data;
  end

  // Write the buffered word first
  assign write_request = buffer_full | incoming_valid;
  assign write_address = buffer_full ? buffer_address : incoming_address;
  assign write_data = buffer_full ? buffer_data : incoming_data;

  // The read comes straight from the merger port late in the cycle, so it
  // only selects between controls that are ready before it arrives.
  assign memory_enable = read | write_request;
  assign memory_write = ~read & write_request;
  assign memory_address = read ? read_address : write_address;

  vs_sram_256x64 u_sram (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (write_data),
    .read_data  (read_data)
  );

endmodule
