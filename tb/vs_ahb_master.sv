// AHB-Lite master and fabric reset source

module vs_ahb_master
  import vs_tb_pkg::*;
(
  input  logic        clk,
  output logic        rst_n,
  output logic        hsel,
  output logic [7:0]  haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  typedef struct packed {
    logic [7:0]  addr;
    logic        write;
    logic [31:0] data;
    logic [2:0]  size;
    logic [1:0]  trans;
    logic        sel;
    logic        ready;
  } request_t;

  localparam logic [1:0] TRANS_IDLE   = 2'b00;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;

  request_t    requests[$];
  logic [31:0] results[256];
  int          issued          = 0;
  int          completed       = 0;
  int          popped          = 0;
  int          reset_left      = 0;
  bit          present_in_reset = 0;
  bit          checks_on       = 0;
  longint      cycle           = 0;

  bit          address_valid   = 0;
  request_t    address_request = '0;
  int          address_id      = 0;
  bit          data_valid      = 0;
  request_t    data_request    = '0;
  int          data_id         = 0;
  bit          taken           = 0;
  bit          holding         = 0;
  longint unsigned own_random = 64'h1;

  initial begin
    rst_n  = 1;
    hsel   = 0;
    haddr  = '0;
    htrans = TRANS_IDLE;
    hwrite = 0;
    hsize  = 3'd2;
    hwdata = '0;
    hready = 1;
    foreach (results[index])
      results[index] = '0;
  end

  function automatic void seed(int unsigned run_seed, int unsigned stream);
    own_random = seeded_state(run_seed, stream);
  endfunction

  // Queue transfers
  function automatic int post(request_t request);
    requests.push_back(request);
    issued++;
    return issued - 1;
  endfunction

  function automatic int post_raw(logic [7:0] addr, logic write, logic [31:0] data, logic [2:0] size,
                                  logic [1:0] trans, logic sel, logic ready);
    return post('{addr: addr, write: write, data: data, size: size, trans: trans, sel: sel, ready: ready});
  endfunction

  function automatic int post_write(logic [7:0] addr, logic [31:0] data);
    return post('{addr: addr, write: 1, data: data, size: 3'd2, trans: TRANS_NONSEQ, sel: 1, ready: 1});
  endfunction

  function automatic int post_read(logic [7:0] addr);
    return post('{addr: addr, write: 0, data: '0, size: 3'd2, trans: TRANS_NONSEQ, sel: 1, ready: 1});
  endfunction

  task automatic wait_for(int id);
    wait (completed > id);
  endtask

  function automatic logic [31:0] result(int id);
    return results[id % 256];
  endfunction

  task automatic write(logic [7:0] addr, logic [31:0] data);
    wait_for(post_write(addr, data));
  endtask

  task automatic read(logic [7:0] addr, output logic [31:0] data);
    int id;
    id = post_read(addr);
    wait_for(id);
    data = results[id % 256];
  endtask

  task automatic idle_cycles(int count);
    repeat (count)
      wait_for(post_raw('0, 0, '0, 3'd2, TRANS_IDLE, 0, 1));
  endtask

  // Hold the fabric reset for the given number of cycles, then release it
  // on a rising edge that also presents the first queued transfer.
  function automatic void start_reset(int cycles);
    reset_left = cycles;
  endfunction

  function automatic bit in_reset();
    return !rst_n || reset_left > 0;
  endfunction

  always @(posedge clk) begin
    cycle++;

    // Finish the data phase
    if (data_valid && !data_request.write) begin
      results[data_id % 256] = hrdata;
      if (checks_on && $isunknown(hrdata))
        bench_error($sformatf("AHB read of 0x%02h returned unknown bits", data_request.addr));
    end
    else if (checks_on && hrdata !== '0)
      bench_error($sformatf("HRDATA is %08h outside the data phase of a read", hrdata));
    if (data_valid)
      completed = data_id + 1;
    if (checks_on && rst_n && (hreadyout !== 1'b1 || hresp !== 1'b0))
      bench_error($sformatf("HREADYOUT %b HRESP %b, expected 1 and 0", hreadyout, hresp));

    // Sample the address phase
    taken = address_valid && rst_n && address_request.sel && address_request.ready && address_request.trans[1];
    data_valid = taken;
    if (taken) begin
      data_request = address_request;
      data_id      = address_id;
      hwdata <= address_request.write ? address_request.data : next_random(own_random);
    end
    else begin
      if (address_valid) begin
        results[address_id % 256] = '0;
        completed = address_id + 1;
      end
      hwdata <= next_random(own_random);
    end

    // Drive the reset
    holding = reset_left > 0;
    if (holding) begin
      rst_n <= 0;
      reset_left--;
    end
    else
      rst_n <= 1;

    // Present the next address phase
    address_valid = requests.size() > 0 && (!holding || present_in_reset);
    if (address_valid) begin
      address_request = requests.pop_front();
      address_id      = popped;
      popped++;
      hsel   <= address_request.sel;
      haddr  <= address_request.addr;
      htrans <= address_request.trans;
      hwrite <= address_request.write;
      hsize  <= address_request.size;
      hready <= address_request.ready;
    end
    else begin
      hsel   <= 0;
      haddr  <= 8'(next_random(own_random));
      htrans <= TRANS_IDLE;
      hwrite <= range_from(own_random, 0, 1) == 1;
      hsize  <= 3'd2;
      hready <= 1;
    end
  end

endmodule
