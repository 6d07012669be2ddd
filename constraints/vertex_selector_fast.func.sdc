# Vertex selector fast grade, functional mode

# Core clock
# 3.5 times the experiment clock, rounded down to the picosecond
set core_period 7.128
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Fabric clock
create_clock -name fabric_clk -period 20.0 [get_ports fabric_clk]
set_clock_uncertainty -setup 0.6 [get_clocks fabric_clk]
set_clock_uncertainty -hold 0.05 [get_clocks fabric_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Mode
# Hold test and scan off, so that the reset synchronizer and the functional data inputs of the flops are timed
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Port environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# Budgets count from the mean clock arrival at the registers
# The streams take 45%, 50% and 65% of the core period, as in 1.x
set cluster_budget 3.208
set track_budget 3.564
set merger_budget 4.634
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

# Cluster streams
set cluster_inputs [get_ports {cluster0_valid cluster0_last cluster0_data[*] cluster1_valid cluster1_last cluster1_data[*]}]
set cluster_outputs [get_ports {cluster0_ready cluster1_ready}]
set_input_delay {*}$core -max $cluster_budget $cluster_inputs
set_input_delay {*}$core -min 0.0 $cluster_inputs
set_output_delay {*}$core -max $cluster_budget $cluster_outputs
set_output_delay {*}$core -min 0.0 $cluster_outputs

# Track stream
set track_inputs [get_ports {track_valid track_last track_tag[*] track_data[*]}]
set track_outputs [get_ports track_ready]
set_input_delay {*}$core -max $track_budget $track_inputs
set_input_delay {*}$core -min 0.0 $track_inputs
set_output_delay {*}$core -max $track_budget $track_outputs
set_output_delay {*}$core -min 0.0 $track_outputs

# Merger interface
set merger_inputs [get_ports merger_read]
set merger_outputs [get_ports {merger_candidate[*] merger_candidate_valid merger_decision[*] merger_decision_valid}]
set_input_delay {*}$core -max $merger_budget $merger_inputs
set_input_delay {*}$core -min 0.0 $merger_inputs
set_output_delay {*}$core -max $merger_budget $merger_outputs
set_output_delay {*}$core -min 0.0 $merger_outputs

# AHB-Lite slave
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$fabric -max 10.0 $ahb_inputs
set_input_delay {*}$fabric -min 0.0 $ahb_inputs
set_output_delay {*}$fabric -max 10.0 $ahb_outputs
set_output_delay {*}$fabric -min 0.0 $ahb_outputs

# Scan chains 0 to 6 on the core clock
# The chains only shift in shift mode. Here the ports take half a period, so that every port is timed.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max [expr {$core_period / 2.0}] $core_scan_inputs
set_input_delay {*}$core -min 0.0 $core_scan_inputs
set_output_delay {*}$core -max [expr {$core_period / 2.0}] $core_scan_outputs
set_output_delay {*}$core -min 0.0 $core_scan_outputs

# Scan chain 7 on the fabric clock
set_input_delay {*}$fabric -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {scan_out[7]}]

# Resets
# The bus releases HRESETn on fabric_clk, so it takes the AHB budget
set_input_delay {*}$fabric -max 10.0 [get_ports fabric_rst_n]
set_input_delay {*}$fabric -min 0.0 [get_ports fabric_rst_n]

# core_rst_n is asserted asynchronously and only reaches the reset synchronizer here.
# Bound its wire to one core period and leave its removal to the synchronizer.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# Clock domain crossings
# Every signal between the clocks passes a two-stage synchronizer or is held stable under a synchronized
# handshake. Bound each crossing to one core period so that a held word settles before it is sampled,
# and drop hold, which has no meaning between unrelated clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
