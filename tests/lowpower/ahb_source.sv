// Pipelined AHB-Lite source

module ahb_source (
  input  logic        clk,
  input  logic        rst_n,
  output logic        hsel,
  output logic [7:0]  haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic [31:0] hrdata,
  input  logic [31:0] hrdata_shadow
);

  typedef struct packed {
    logic        sel;
    logic [7:0]  addr;
    logic [1:0]  trans;
    logic        write;
    logic [2:0]  size;
    logic [31:0] data;
    logic        tracked;
  } request_t;

  localparam request_t IDLE = '{sel: 1'b0, addr: 8'h00, trans: 2'b00, write: 1'b0, size: 3'd2, data: 32'h0,
                                tracked: 1'b0};

  request_t        requests[$];
  logic [31:0]     results[$];
  logic [31:0]     shadow_results[$];
  request_t        address_phase = IDLE;
  logic            read_in_data_phase = 1'b0;
  logic            wait_states   = 1'b0;
  longint unsigned state         = 64'h1;
  longint          transfers     = 0;
  int              applies       = 0;
  int              reads[64];
  int              writes[64];

  initial begin
    hsel   = 1'b0;
    haddr  = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize  = 3'd2;
    hwdata = '0;
    hready = 1'b1;
    foreach (reads[index]) begin
      reads[index]  = 0;
      writes[index] = 0;
    end
  end

  function automatic void seed(longint unsigned value);
    state = value | 64'h1;
  endfunction

  function automatic int unsigned draw();
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state[47:16];
  endfunction

  function automatic void post(logic sel, logic [7:0] addr, logic [1:0] trans, logic write, logic [2:0] size,
                               logic [31:0] data, logic tracked);
    requests.push_back('{sel: sel, addr: addr, trans: trans, write: write, size: size, data: data, tracked: tracked});
  endfunction

  function automatic int idle();
    return requests.size() == 0 && address_phase == IDLE && !read_in_data_phase;
  endfunction

  // Drive one address phase a cycle while HREADY is high, and hold it while it is low
  always @(posedge clk) begin
    if (!rst_n) begin
      address_phase = IDLE;
      read_in_data_phase = 1'b0;
      {hsel, haddr, htrans, hwrite, hsize} <= {IDLE.sel, IDLE.addr, IDLE.trans, IDLE.write, IDLE.size};
      hready <= 1'b1;
    end else begin
      if (hready) begin
        if (read_in_data_phase) begin
          results.push_back(hrdata);
          shadow_results.push_back(hrdata_shadow);
        end
        read_in_data_phase = address_phase.sel && address_phase.trans[1] && !address_phase.write
                             && address_phase.tracked;
        if (address_phase.sel && address_phase.trans[1]) begin
          transfers++;
          if (!address_phase.write)
            reads[address_phase.addr[7:2]]++;
          else if (address_phase.size == 3'd2)
            writes[address_phase.addr[7:2]]++;
          if (address_phase.write && address_phase.addr[7:2] == 0 && address_phase.size == 3'd2
              && address_phase.data[0])
            applies++;
        end
        hwdata <= address_phase.write ? address_phase.data : {draw()};
        address_phase = requests.size() > 0 ? requests.pop_front() : IDLE;
        {hsel, haddr, htrans, hwrite, hsize} <= {address_phase.sel, address_phase.addr, address_phase.trans,
                                                 address_phase.write, address_phase.size};
      end
      hready <= !(wait_states && draw() % 8 == 0);
    end
  end

endmodule
