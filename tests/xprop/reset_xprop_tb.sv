// Reset X-propagation testbench

`timescale 1ns / 1ps

module reset_xprop_tb;

  localparam real CORE_PERIOD = 8.317;
  localparam real FABRIC_PERIOD = 20.0;
  localparam real RESET_TIME = 245.0;
  localparam real RUN_TIME = 4000.0;
  localparam int  OUTPUTS = 7;
  localparam int  REPORTED = 5;

  logic core_clk = 0;
  logic fabric_clk = 0;
  logic core_rst_n = 0;
  logic fabric_rst_n = 0;

  logic cluster0_ready;
  logic cluster1_ready;
  logic track_ready;
  logic merger_candidate_valid;
  logic merger_decision_valid;
  logic ahb_hreadyout;
  logic ahb_hresp;

  string output_names [OUTPUTS] = '{
    "cluster0_ready", "cluster1_ready", "track_ready", "merger_candidate_valid",
    "merger_decision_valid", "ahb_hreadyout", "ahb_hresp"
  };
  int    unknown_count [OUTPUTS];
  real   first_high [OUTPUTS];
  int    samples = 0;
  bit    checking = 0;
  string phase;

  // Keep the handshakes idle and the data unknown in functional mode
  vertex_selector u_dut (
    .core_clk               (core_clk),
    .core_rst_n             (core_rst_n),
    .fabric_clk             (fabric_clk),
    .fabric_rst_n           (fabric_rst_n),
    .test_mode              (1'b0),
    .scan_en                (1'b0),
    .scan_in                ({8{1'bx}}),
    .scan_out               (),
    .cluster0_valid         (1'b0),
    .cluster0_ready         (cluster0_ready),
    .cluster0_last          (1'bx),
    .cluster0_data          ({64{1'bx}}),
    .cluster1_valid         (1'b0),
    .cluster1_ready         (cluster1_ready),
    .cluster1_last          (1'bx),
    .cluster1_data          ({64{1'bx}}),
    .track_valid            (1'b0),
    .track_ready            (track_ready),
    .track_last             (1'bx),
    .track_tag              ({8{1'bx}}),
    .track_data             ({32{1'bx}}),
    .merger_read            (1'b0),
    .merger_candidate       (),
    .merger_candidate_valid (merger_candidate_valid),
    .merger_decision        (),
    .merger_decision_valid  (merger_decision_valid),
    .ahb_hsel               (1'b0),
    .ahb_haddr              ({8{1'bx}}),
    .ahb_htrans             (2'b00),
    .ahb_hwrite             (1'bx),
    .ahb_hsize              ({3{1'bx}}),
    .ahb_hwdata             ({32{1'bx}}),
    .ahb_hready             (1'b1),
    .ahb_hreadyout          (ahb_hreadyout),
    .ahb_hrdata             (),
    .ahb_hresp              (ahb_hresp)
  );

  // Run the functional clocks
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(FABRIC_PERIOD / 2) fabric_clk = ~fabric_clk;

  // Sample the control outputs while either clock is low
  always @(negedge core_clk or negedge fabric_clk) begin
    logic [OUTPUTS-1:0] values;

    if (checking) begin
      values = {ahb_hresp, ahb_hreadyout, merger_decision_valid, merger_candidate_valid,
                track_ready, cluster1_ready, cluster0_ready};
      samples++;
      for (int index = 0; index < OUTPUTS; index++) begin
        if ($isunknown(values[index])) begin
          unknown_count[index]++;
          if (unknown_count[index] <= REPORTED) begin
            $display("%0.1f ns (%s): %s is %b", $realtime, phase, output_names[index], values[index]);
          end
        end else if (values[index] && first_high[index] < 0.0) begin
          first_high[index] = $realtime;
        end
      end
    end
  end

  initial begin
    int failures;

    foreach (unknown_count[index]) begin
      unknown_count[index] = 0;
      first_high[index] = -1.0;
    end

    // Hold both resets from power-up with the clocks running
    $display("Both resets asserted for %0.1f ns", RESET_TIME);
    #(RESET_TIME - CORE_PERIOD);
    phase = "in reset";
    checking = 1;
    #(CORE_PERIOD);

    // Release the core reset at once and the fabric reset on a fabric clock edge
    phase = "after release";
    core_rst_n = 1;
    @(posedge fabric_clk);
    fabric_rst_n <= 1;
    $display("Resets released at %0.1f ns, running %0.1f ns", $realtime, RUN_TIME);
    #(RUN_TIME);
    checking = 0;

    // Report each output
    failures = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_count[index] > 0) begin
        $display("FAIL %s: unknown in %0d of %0d samples", output_names[index], unknown_count[index], samples);
        failures++;
      end else if (first_high[index] < 0.0) begin
        $display("PASS %s: known in all %0d samples, low throughout", output_names[index], samples);
      end else begin
        $display("PASS %s: known in all %0d samples, first high at %0.1f ns",
                 output_names[index], samples, first_high[index]);
      end
    end
    if (failures == 0 && samples > 0) begin
      $display("PASS reset X-propagation: %0d control outputs known from the end of reset", OUTPUTS);
    end else begin
      $error("FAIL reset X-propagation: %0d of %0d control outputs unknown", failures, OUTPUTS);
    end
    $finish;
  end

endmodule
