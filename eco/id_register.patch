diff --git a/doc/interface.rst b/doc/interface.rst
index a0d27fd..8513400 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -153,7 +153,7 @@ Registers
 ---------
 
 All registers are 32 bits wide at word addresses. Bits not listed read 0 and
-ignore writes. Unmapped addresses read 0 and ignore writes.
+ignore writes. The unmapped addresses, 0x40 to 0xFC, read 0 and ignore writes.
 
 ======  ==============  =====  ===========  ===================================================================================================
 Offset  Name            Type   Reset        Fields
@@ -173,6 +173,7 @@ Offset  Name            Type   Reset        Fields
 0x30    ``LOST``        R      0            Candidates dropped because the queue was full
 0x34    ``OVERFLOW``    R      0            Clusters at or above E_min lost to neutral-list overflow
 0x38    ``ERRORS``      R      0            Frames with the input-error flag
+0x3C    ``ID``          R      0x0000_0102  bits 15:8 major release (1), bits 7:0 minor release (2)
 ======  ==============  =====  ===========  ===================================================================================================
 
 ``WINDOW_XY`` to ``E_MIN`` are the configuration set. The core uses them only
@@ -182,6 +183,15 @@ that release 1.0 left unmapped, so every other register kept its offset and
 fields. With ``E_MIN`` at its reset value no cluster is cut, as in release
 1.0.
 
+``ID`` gives the release of the block. It is a constant that neither reset
+changes, and it can be read in the first transfer after a fabric reset. Writes
+to it are ignored. It was added in release 1.2 at an offset that releases 1.0
+and 1.1 left unmapped, where they read 0. ``ID`` alone therefore cannot tell
+1.0 from 1.1. To tell them apart, write 1 to ``E_MIN`` and read it back
+without an apply. Release 1.1 and later return 1. Release 1.0 has no
+``E_MIN`` and returns 0. Then write the old value back, because the next apply
+would otherwise send the probe value.
+
 ``STATUS`` bits:
 
 ================  ============================================================================
diff --git a/doc/specification.rst b/doc/specification.rst
index 6bce2b2..6884c30 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -10,8 +10,8 @@ photons that are left, and solves each pair for a neutral-pion vertex on the
 beam axis. Pairs that pass the decay-volume and transverse-momentum windows
 queue for the level-1 decision merger on the east edge, and one decision word
 a frame tells the merger what the frame gave. Software sets the windows, the
-minimum energy and the constants, and reads event counters, over a 32-bit
-AHB-Lite port on the south edge.
+minimum energy and the constants, and reads event counters and the release
+number, over a 32-bit AHB-Lite port on the south edge.
 
 The block is hardened flat as one level, ``vertex_selector``, with about
 31,000 standard cells and six single-port SRAMs. Ports, word formats and
@@ -343,6 +343,16 @@ fabric domain by the same kind of handshake, repeated continuously, so an AHB
 read never waits. The core's snapshot register is loaded only while no request
 is outstanding and is not cleared by ``core_rst_n``.
 
+Release number
+--------------
+
+The read-only register ``ID`` holds the major and minor release of the block
+as a constant of the fabric domain. Neither reset changes it, so it reads the
+same in the first transfer after a fabric reset as at any later time. It was
+added in release 1.2 at an offset that releases 1.0 and 1.1 left unmapped,
+and the other registers kept their offsets. Its fields and the probe that
+tells 1.0 from 1.1 are in *Vertex selector interface*, Registers.
+
 Latency and throughput
 ----------------------
 
diff --git a/rtl/vs_ahb_regs.sv b/rtl/vs_ahb_regs.sv
index 5ea08fb..54ad428 100644
--- a/rtl/vs_ahb_regs.sv
+++ b/rtl/vs_ahb_regs.sv
@@ -47,6 +47,11 @@ module vs_ahb_regs
   localparam logic [5:0] LOST_INDEX       = 6'h0C;
   localparam logic [5:0] OVERFLOW_INDEX   = 6'h0D;
   localparam logic [5:0] ERRORS_INDEX     = 6'h0E;
+  localparam logic [5:0] ID_INDEX         = 6'h0F;
+
+  // Release number that ID reads: major in bits 15:8, minor in bits 7:0
+  localparam logic [7:0] RELEASE_MAJOR    = 8'd1;
+  localparam logic [7:0] RELEASE_MINOR    = 8'd2;
 
   logic        take;
   logic        data_write;
@@ -403,6 +408,7 @@ module vs_ahb_regs
       LOST_INDEX:       read_word = copies_next.lost;
       OVERFLOW_INDEX:   read_word = copies_next.overflow;
       ERRORS_INDEX:     read_word = copies_next.errors;
+      ID_INDEX:         read_word = {16'd0, RELEASE_MAJOR, RELEASE_MINOR};
       default:          read_word = 32'd0;
     endcase
   end
diff --git a/tb/README.rst b/tb/README.rst
index a1632b2..8a6aac3 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -98,10 +98,12 @@ Run               Checks
                   an AHB write and read in the first cycle after it and a ``STATUS`` read
                   in the third, then ``STATUS`` in each of the first four cycles after
                   one more reset
-``config``        Register fields and reset values (``E_MIN`` included), transfer
-                  attributes, ``STATUS``, an apply while busy, a change of the set one
-                  register at a time during traffic, then single pairs at the edges of
-                  ``S <= T`` and of the Q window
+``config``        ``ID`` after a fabric reset, register fields and reset values (``E_MIN``
+                  included), ``ID`` at its byte offsets and in transfers that are not
+                  reads, transfer attributes, ``STATUS``, an apply while busy, a change of
+                  the set one register at a time during traffic, single pairs at the
+                  edges of ``S <= T`` and of the Q window, then ``ID`` among its
+                  neighbours in the decode
 ``queue``         Reads held high from an empty queue, every other cycle and in bursts, a
                   full queue that drops 88 candidates, then 24 frames that overflow the
                   neutral list with random reads and 24 more with the queue full
@@ -127,6 +129,53 @@ fabric cycles. No output is judged before the first reset has been applied,
 and no check relies on an unknown value, so the runs can be repeated on a
 netlist from a random start state.
 
+Release register
+----------------
+
+The ``config`` run checks ``ID`` (0x3C) against *Vertex selector interface*,
+Registers:
+
+- Two reads are queued during a fabric reset at the start of the run, so that
+  they take the first two cycles after it. Both must return 0x0000_0102.
+- Byte reads at 0x3C, 0x3D and 0x3F and a halfword read at 0x3E return the
+  whole word, because the slave ignores the address bits below bit 2.
+- A read of ``ID`` is followed at once by a cycle that presents 0x3C with
+  ``HSEL`` low, with ``HTRANS`` IDLE, with ``HTRANS`` BUSY, with ``HREADY``
+  low, or as a word write. ``HRDATA`` must be 0 in the next cycle. The AHB
+  master's ``post_watched`` returns ``HRDATA`` of that cycle whether the slave
+  takes the transfer or not.
+- All ones are written to 0x3C while the configuration registers hold set A,
+  whose values are not the field masks. Every register from 0x00 to 0x3C must
+  then read as before.
+- The unmapped range starts at 0x40. It reads 0, and all ones written to 0x40
+  change no register.
+- At the end of the run three frames raise ``OVERFLOW`` by 24, ``ERRORS`` by
+  1 and ``CANDIDATES`` by their passing pairs, and ``E_MIN`` is written with
+  0x1234 without an apply. ``ID`` is then read back to back with 0x38, 0x34, 0x2C,
+  0x1C, 0x7C and 0xBC, whose word indices differ from 15 in one bit, and
+  again between each of them. The run fails if the four mapped values are not
+  distinct and non-zero.
+- The probe that tells release 1.0 from 1.1 is run once: ``E_MIN`` written
+  with 1 reads 1 before any apply, and the old value is written back.
+
+Each of these faults, put by hand into a copy of ``vs_ahb_regs``, fails the
+``config`` run:
+
+===============================================================================  ==============================================
+Fault                                                                            First failing check
+===============================================================================  ==============================================
+``ID`` reads 0x0101, or has bit 16 set                                           Read in the first cycle after the fabric reset
+``ID`` decoded at index 14 (behind or ahead of ``ERRORS``), 31 or 7              Read in the first cycle after the fabric reset
+``ID`` held in a register that a reset clears                                    Read in the first cycle after the fabric reset
+``ID`` also at 0x7C, 0xBC and 0xFC (index bits 5 and 4 ignored)                  Unmapped range, then the neighbours
+``ID`` only where ``haddr[1:0]`` is 0                                            Byte read at 0x3D
+``ID`` only in word reads                                                        Byte read at 0x3C
+``ID`` loaded into ``HRDATA`` without a taken read                               ``HRDATA`` outside the data phase of a read
+``HRDATA`` kept after a read of ``ID``                                           ``HRDATA`` outside the data phase of a read
+Read data loaded on writes, on IDLE, on BUSY, or without ``HSEL`` or ``HREADY``  The matching cycle at 0x3C
+A write to 0x3C that also writes ``E_MIN``                                       Register map after the write to ``ID``
+===============================================================================  ==============================================
+
 Window edges
 ------------
 
@@ -254,8 +303,10 @@ Surviving mutants
 -----------------
 
 The sign-off command's last mutant draw caught 28 of 30 mutants over all
-modules and 17 of 20 in control logic. These five survive, under the same
-numbers as in release 1.0:
+modules and 17 of 20 in control logic. The draw on the release 1.2 sources has
+the same mutants and verdicts as that of 1.1, and none of them lies in the
+``ID`` read term, which the hand faults under *Release register* cover. These
+five survive, under the same numbers as in release 1.0:
 
 ======  =========================================================  ==============
 Number  Change                                                     Draw
diff --git a/tb/vertex_selector_tb.sv b/tb/vertex_selector_tb.sv
index 86d63e2..e3483fd 100644
--- a/tb/vertex_selector_tb.sv
+++ b/tb/vertex_selector_tb.sv
@@ -970,13 +970,121 @@ module vertex_selector_tb;
     u_ahb.wait_for(u_ahb.post_raw(addr, write, data, size, trans, sel, ready));
   endtask
 
+  // Read every register from CONTROL to ID in back-to-back transfers
+  task automatic read_register_map(output logic [31:0] values[16]);
+    int ids[16];
+    foreach (ids[index])
+      ids[index] = u_ahb.post_read(8'(4 * index));
+    u_ahb.wait_for(ids[15]);
+    foreach (ids[index])
+      values[index] = u_ahb.result(ids[index]);
+  endtask
+
+  task automatic check_sized_read(logic [7:0] addr, logic [2:0] size, logic [31:0] expected, string what);
+    int id;
+    id = u_ahb.post_raw(addr, 0, '0, size, 2'b10, 1, 1);
+    u_ahb.wait_for(id);
+    if (u_ahb.result(id) !== expected)
+      bench_error($sformatf("%s: read of 0x%02h with HSIZE %0d returns %08h, expected %08h", what, addr, size,
+                            u_ahb.result(id), expected));
+  endtask
+
+  // Read ID, then present ID in an address phase that is not a read, and check
+  // HRDATA in the cycle after it. The read ahead leaves ID on HRDATA, so a
+  // data register that holds or loads without a taken read shows.
+  task automatic check_quiet_data_phase(logic write, logic [1:0] trans, logic sel, logic ready, string what);
+    int read_id;
+    int quiet_id;
+    read_id  = u_ahb.post_read(REG_ID);
+    quiet_id = u_ahb.post_watched(REG_ID, write, 32'hFFFF_FFFF, 3'd2, trans, sel, ready);
+    u_ahb.wait_for(quiet_id);
+    if (u_ahb.result(read_id) !== ID_VALUE)
+      bench_error($sformatf("%s: ID reads %08h ahead of the transfer, expected %08h", what, u_ahb.result(read_id),
+                            ID_VALUE));
+    if (u_ahb.result(quiet_id) !== 32'h0)
+      bench_error($sformatf("%s at ID: HRDATA is %08h in the next cycle, expected 0", what, u_ahb.result(quiet_id)));
+  endtask
+
+  // ID between reads of the registers whose word index differs from 15 in one bit
+  task automatic check_id_neighbours();
+    logic [7:0]  neighbours[6] = '{8'h38, 8'h34, 8'h2C, 8'h1C, 8'h7C, 8'hBC};
+    logic [31:0] expected[6];
+    logic [31:0] e_min_before;
+    int          id_reads[7];
+    int          neighbour_reads[6];
+
+    $display("BENCH %0.0f ns: ID and its neighbours in the decode", $realtime);
+    configure(set_open, "ID neighbours", 1);
+
+    // Give OVERFLOW, ERRORS and CANDIDATES values of their own
+    send_frame(overflow_frame(take_tag(), 1, 0), 3'b111);
+    send_frame(overflow_frame(take_tag(), 1, 0), 3'b111);
+    send_frame(overflow_frame(take_tag(), 1, 1), 3'b111);
+    wait_idle(10000, "frames ahead of the ID neighbours");
+    check_counters("ID neighbours");
+
+    // Probe for release 1.1 or later
+    u_ahb.read(REG_E_MIN, e_min_before);
+    u_ahb.write(REG_E_MIN, 32'd1);
+    check_register(REG_E_MIN, 32'd1, "E_MIN probe");
+    u_ahb.write(REG_E_MIN, e_min_before);
+    check_register(REG_E_MIN, e_min_before, "E_MIN probe restored");
+
+    u_ahb.write(REG_E_MIN, 32'h0000_1234);
+    expected = '{counter_values[6], counter_values[5], counter_values[3], 32'h0000_1234, 32'h0, 32'h0};
+    for (int first = 0; first < 4; first++) begin
+      if (expected[first] == 0 || expected[first] == ID_VALUE)
+        bench_error($sformatf("register 0x%02h holds %08h, which cannot tell it from ID or an unmapped address",
+                              neighbours[first], expected[first]));
+      for (int second = first + 1; second < 4; second++)
+        if (expected[first] == expected[second])
+          bench_error($sformatf("registers 0x%02h and 0x%02h both hold %08h", neighbours[first], neighbours[second],
+                                expected[first]));
+    end
+
+    // Read them back to back, ID first and between each
+    id_reads[0] = u_ahb.post_read(REG_ID);
+    foreach (neighbours[index]) begin
+      neighbour_reads[index] = u_ahb.post_read(neighbours[index]);
+      id_reads[index + 1]    = u_ahb.post_read(REG_ID);
+    end
+    u_ahb.wait_for(id_reads[6]);
+    foreach (id_reads[index])
+      if (u_ahb.result(id_reads[index]) !== ID_VALUE)
+        bench_error($sformatf("ID read %0d among its neighbours returns %08h, expected %08h", index,
+                              u_ahb.result(id_reads[index]), ID_VALUE));
+    foreach (neighbours[index])
+      if (u_ahb.result(neighbour_reads[index]) !== expected[index])
+        bench_error($sformatf("neighbour of ID: register 0x%02h reads %08h, expected %08h", neighbours[index],
+                              u_ahb.result(neighbour_reads[index]), expected[index]));
+    u_ahb.write(REG_E_MIN, {18'd0, set_open.e_min});
+  endtask
+
   task automatic test_config();
     logic [31:0] status;
     int          apply_id;
     int          status_ids[40];
+    int          id_reads[2];
+    logic [31:0] registers_before[16];
+    logic [31:0] registers_after[16];
     bit          busy_seen;
     bit          settled;
 
+    // ID in the first two cycles after a fabric reset
+    $display("BENCH %0.0f ns: ID after a fabric reset", $realtime);
+    @(negedge fabric_clk);
+    u_ahb.start_reset(fabric_reset_cycles());
+    foreach (id_reads[index])
+      id_reads[index] = u_ahb.post_read(REG_ID);
+    u_sb.add_epoch(CONFIG_RESET);
+    u_ahb.wait_for(id_reads[1]);
+    foreach (id_reads[index])
+      if (u_ahb.result(id_reads[index]) !== ID_VALUE)
+        bench_error($sformatf("ID reads %08h in cycle %0d after a fabric reset, expected %08h",
+                              u_ahb.result(id_reads[index]), index + 1, ID_VALUE));
+    wait_applied("reset set after a fabric reset");
+    u_sb.commit_epoch();
+
     // Reset values and unmapped addresses
     check_register(REG_WINDOW_XY, 32'h0008_0008, "reset value");
     check_register(REG_WINDOW_T, 32'h0000_0003, "reset value");
@@ -985,9 +1093,36 @@ module vertex_selector_tb;
     check_register(REG_K_PT, 32'h0004_0000, "reset value");
     check_register(REG_E_MIN, 32'h0000_0000, "reset value");
     check_register(REG_CONTROL, 32'h0, "CONTROL");
-    for (int addr = 'h3C; addr < 'h100; addr += 4)
+    check_register(REG_ID, ID_VALUE, "reset value");
+    for (int addr = 'h40; addr < 'h100; addr += 4)
       check_register(8'(addr), 32'h0, "unmapped");
 
+    // ID at each byte offset, with the sizes that a master may use there
+    $display("BENCH %0.0f ns: ID at its byte offsets and in transfers that are not reads", $realtime);
+    check_sized_read(8'h3C, 3'd0, ID_VALUE, "ID byte offset");
+    check_sized_read(8'h3D, 3'd0, ID_VALUE, "ID byte offset");
+    check_sized_read(8'h3E, 3'd1, ID_VALUE, "ID byte offset");
+    check_sized_read(8'h3F, 3'd0, ID_VALUE, "ID byte offset");
+
+    // HRDATA stays 0 after ID in an address phase that is not a read
+    check_quiet_data_phase(0, 2'b10, 0, 1, "HSEL low");
+    check_quiet_data_phase(0, 2'b00, 1, 1, "IDLE");
+    check_quiet_data_phase(0, 2'b01, 1, 1, "BUSY");
+    check_quiet_data_phase(0, 2'b10, 1, 0, "HREADY low");
+    check_quiet_data_phase(1, 2'b10, 1, 1, "write");
+
+    // A write to ID changes no register
+    write_config(set_a);
+    read_register_map(registers_before);
+    u_ahb.write(REG_ID, 32'hFFFF_FFFF);
+    read_register_map(registers_after);
+    foreach (registers_after[index])
+      if (registers_after[index] !== registers_before[index])
+        bench_error($sformatf("ID write: register 0x%02h reads %08h, %08h before", 4 * index, registers_after[index],
+                              registers_before[index]));
+    if (registers_after[15] !== ID_VALUE)
+      bench_error($sformatf("ID reads %08h after a write of all ones, expected %08h", registers_after[15], ID_VALUE));
+
     // Writable bits
     u_ahb.write(REG_WINDOW_XY, 32'hFFFF_FFFF);
     u_ahb.write(REG_WINDOW_T, 32'hFFFF_FFFF);
@@ -1021,8 +1156,8 @@ module vertex_selector_tb;
     check_register(REG_WINDOW_T, 32'h0000_0022, "SEQ write");
     u_ahb.write(8'h0F, 32'h33);
     check_register(8'h0D, 32'h0000_0033, "address bits 1:0");
-    u_ahb.write(8'h3C, 32'hFFFF_FFFF);
-    check_register(8'h3C, 32'h0, "unmapped write");
+    u_ahb.write(8'h40, 32'hFFFF_FFFF);
+    check_register(8'h40, 32'h0, "unmapped write");
     check_register(REG_WINDOW_XY, 32'h07FF_07FF, "unmapped write");
     check_register(REG_E_MIN, 32'h0, "unmapped write");
 
@@ -1142,6 +1277,7 @@ module vertex_selector_tb;
     check_counters("window change");
     u_merger.set_mode(READ_ALWAYS);
     test_window_edges();
+    check_id_neighbours();
   endtask
 
   // Send one pair under its own set and check that the model decides it as planned
diff --git a/tb/vs_ahb_master.sv b/tb/vs_ahb_master.sv
index 48951c5..067c74f 100644
--- a/tb/vs_ahb_master.sv
+++ b/tb/vs_ahb_master.sv
@@ -25,6 +25,7 @@ module vs_ahb_master
     logic [1:0]  trans;
     logic        sel;
     logic        ready;
+    logic        watch;
   } request_t;
 
   localparam logic [1:0] TRANS_IDLE   = 2'b00;
@@ -48,6 +49,8 @@ module vs_ahb_master
   int          data_id         = 0;
   bit          taken           = 0;
   bit          holding         = 0;
+  bit          watch_valid     = 0;
+  int          watch_id        = 0;
   longint unsigned own_random = 64'h1;
 
   initial begin
@@ -76,15 +79,24 @@ module vs_ahb_master
 
   function automatic int post_raw(logic [7:0] addr, logic write, logic [31:0] data, logic [2:0] size,
                                   logic [1:0] trans, logic sel, logic ready);
-    return post('{addr: addr, write: write, data: data, size: size, trans: trans, sel: sel, ready: ready});
+    return post('{addr: addr, write: write, data: data, size: size, trans: trans, sel: sel, ready: ready,
+                  watch: 0});
+  endfunction
+
+  // Queue a transfer whose result is HRDATA in the cycle after its address
+  // phase, whether the slave takes it or not
+  function automatic int post_watched(logic [7:0] addr, logic write, logic [31:0] data, logic [2:0] size,
+                                      logic [1:0] trans, logic sel, logic ready);
+    return post('{addr: addr, write: write, data: data, size: size, trans: trans, sel: sel, ready: ready,
+                  watch: 1});
   endfunction
 
   function automatic int post_write(logic [7:0] addr, logic [31:0] data);
-    return post('{addr: addr, write: 1, data: data, size: 3'd2, trans: TRANS_NONSEQ, sel: 1, ready: 1});
+    return post('{addr: addr, write: 1, data: data, size: 3'd2, trans: TRANS_NONSEQ, sel: 1, ready: 1, watch: 0});
   endfunction
 
   function automatic int post_read(logic [7:0] addr);
-    return post('{addr: addr, write: 0, data: '0, size: 3'd2, trans: TRANS_NONSEQ, sel: 1, ready: 1});
+    return post('{addr: addr, write: 0, data: '0, size: 3'd2, trans: TRANS_NONSEQ, sel: 1, ready: 1, watch: 0});
   endfunction
 
   task automatic wait_for(int id);
@@ -134,19 +146,25 @@ module vs_ahb_master
       bench_error($sformatf("HRDATA is %08h outside the data phase of a read", hrdata));
     if (data_valid)
       completed = data_id + 1;
+    if (watch_valid) begin
+      results[watch_id % 256] = hrdata;
+      completed = watch_id + 1;
+    end
     if (checks_on && rst_n && (hreadyout !== 1'b1 || hresp !== 1'b0))
       bench_error($sformatf("HREADYOUT %b HRESP %b, expected 1 and 0", hreadyout, hresp));
 
     // Sample the address phase
     taken = address_valid && rst_n && address_request.sel && address_request.ready && address_request.trans[1];
     data_valid = taken;
+    watch_valid = address_valid && address_request.watch;
+    watch_id    = address_id;
     if (taken) begin
       data_request = address_request;
       data_id      = address_id;
       hwdata <= address_request.write ? address_request.data : next_random(own_random);
     end
     else begin
-      if (address_valid) begin
+      if (address_valid && !address_request.watch) begin
         results[address_id % 256] = '0;
         completed = address_id + 1;
       end
diff --git a/tb/vs_tb_pkg.sv b/tb/vs_tb_pkg.sv
index 56b0e3e..f096942 100644
--- a/tb/vs_tb_pkg.sv
+++ b/tb/vs_tb_pkg.sv
@@ -14,6 +14,10 @@ package vs_tb_pkg;
   localparam logic [7:0] REG_K_PT       = 8'h18;
   localparam logic [7:0] REG_E_MIN      = 8'h1C;
   localparam logic [7:0] REG_FRAMES     = 8'h20;
+  localparam logic [7:0] REG_ID         = 8'h3C;
+
+  // Release 1.2
+  localparam logic [31:0] ID_VALUE      = 32'h0000_0102;
 
   localparam int STATUS_BUSY         = 0;
   localparam int STATUS_APPLIED      = 1;
