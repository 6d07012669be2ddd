// Scan shift testbench

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real SHIFT_PERIOD = 40.0;

  logic        core_clk = 0;
  logic        fabric_clk = 0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  int          chain_length [CHAINS];
  bit          pattern [CHAINS][$];
  int          errors = 0;
  int          checked = 0;

  // Hold the block in shift mode with its functional inputs unknown
  vertex_selector u_dut (
    .core_clk               (core_clk),
    .core_rst_n             (1'b1),
    .fabric_clk             (fabric_clk),
    .fabric_rst_n           (1'b1),
    .test_mode              (1'b1),
    .scan_en                (1'b1),
    .scan_in                (scan_in),
    .scan_out               (scan_out),
    .cluster0_valid         (1'bx),
    .cluster0_ready         (),
    .cluster0_last          (1'bx),
    .cluster0_data          ({64{1'bx}}),
    .cluster1_valid         (1'bx),
    .cluster1_ready         (),
    .cluster1_last          (1'bx),
    .cluster1_data          ({64{1'bx}}),
    .track_valid            (1'bx),
    .track_ready            (),
    .track_last             (1'bx),
    .track_tag              ({8{1'bx}}),
    .track_data             ({32{1'bx}}),
    .merger_read            (1'bx),
    .merger_candidate       (),
    .merger_candidate_valid (),
    .merger_decision        (),
    .merger_decision_valid  (),
    .ahb_hsel               (1'bx),
    .ahb_haddr              ({8{1'bx}}),
    .ahb_htrans             ({2{1'bx}}),
    .ahb_hwrite             (1'bx),
    .ahb_hsize              ({3{1'bx}}),
    .ahb_hwdata             ({32{1'bx}}),
    .ahb_hready             (1'bx),
    .ahb_hreadyout          (),
    .ahb_hrdata             (),
    .ahb_hresp              ()
  );

  // Run both clocks in phase at the shift period
  always #(SHIFT_PERIOD / 2) begin
    core_clk = ~core_clk;
    fabric_clk = ~fabric_clk;
  end

  // Read the chain lengths from the stitching report
  task automatic read_chains();
    string file_name;
    string line;
    string clock;
    int    file;
    int    chain;
    int    length;

    if (!$value$plusargs("chains=%s", file_name)) begin
      $fatal(1, "No chain file given (+chains=FILE)");
    end
    file = $fopen(file_name, "r");
    if (file == 0) begin
      $fatal(1, "Cannot open %s", file_name);
    end
    foreach (chain_length[index]) begin
      chain_length[index] = 0;
    end
    while ($fgets(line, file)) begin
      if ($sscanf(line, "chain %d %s %d", chain, clock, length) == 3) begin
        if (chain < 0 || chain >= CHAINS || length <= 0) begin
          $fatal(1, "Bad chain line in %s: %s", file_name, line);
        end
        chain_length[chain] = length;
        $display("Chain %0d on %s: %0d flops", chain, clock, length);
      end
    end
    $fclose(file);
    foreach (chain_length[index]) begin
      if (chain_length[index] == 0) begin
        $fatal(1, "Chain %0d is missing from %s", index, file_name);
      end
    end
  endtask

  // Fill each chain's pattern from a separate xorshift generator
  task automatic make_patterns(int length);
    bit [31:0] state;

    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9e3779b9 * (chain + 1);
      pattern[chain].delete();
      for (int bit_index = 0; bit_index < length; bit_index++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain].push_back(state[0]);
      end
    end
  endtask

  initial begin
    int longest;
    int pattern_length;
    int cycles;
    int chain_errors [CHAINS];
    logic expected;

    read_chains();
    longest = 0;
    foreach (chain_length[index]) begin
      if (chain_length[index] > longest) begin
        longest = chain_length[index];
      end
    end
    pattern_length = longest + 64;
    cycles = pattern_length + longest;
    make_patterns(pattern_length);
    $display("Shifting %0d bits into each chain over %0d cycles", pattern_length, cycles);

    foreach (chain_errors[index]) begin
      chain_errors[index] = 0;
    end

    // Sample and drive while the clocks are low, starting before the first rising edge
    #(SHIFT_PERIOD / 4);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        // Expect x one cycle before the pattern arrives, because the last flop still holds its start state
        if (cycle == chain_length[chain] - 1 && scan_out[chain] !== 1'bx) begin
          chain_errors[chain]++;
          $display("Chain %0d cycle %0d: scan_out %b before the pattern, expected x", chain, cycle, scan_out[chain]);
        end
        if (cycle >= chain_length[chain] && cycle - chain_length[chain] < pattern_length) begin
          expected = pattern[chain][cycle - chain_length[chain]];
          checked++;
          if (scan_out[chain] !== expected) begin
            chain_errors[chain]++;
            if (chain_errors[chain] <= 5) begin
              $display("Chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
          end
        end
        scan_in[chain] = cycle < pattern_length ? pattern[chain][cycle] : 1'b0;
      end
      if (cycle % 256 == 0) begin
        $display("Cycle %0d of %0d", cycle, cycles);
      end
      @(negedge core_clk);
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors += chain_errors[chain];
      if (chain_errors[chain] == 0) begin
        $display("PASS chain %0d: %0d bits out after %0d cycles", chain, pattern_length, chain_length[chain]);
      end else begin
        $display("FAIL chain %0d: %0d of %0d bits wrong or unknown", chain, chain_errors[chain], pattern_length);
      end
    end
    if (errors == 0 && checked == CHAINS * pattern_length) begin
      $display("PASS scan shift: %0d chains, %0d bits checked", CHAINS, checked);
    end else begin
      $error("FAIL scan shift: %0d of %0d bits wrong or unknown", errors, checked);
    end
    $finish;
  end

endmodule
