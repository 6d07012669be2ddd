-DFUNCTIONAL
+incdir+tb
rtl/vs_pkg.sv
rtl/vertex_selector.sv
rtl/vs_ahb_regs.sv
rtl/vs_candidate_queue.sv
rtl/vs_clock_gate.sv
rtl/vs_cluster_ingest.sv
rtl/vs_config_core.sv
rtl/vs_counters.sv
rtl/vs_decision.sv
rtl/vs_frame_control.sv
rtl/vs_front_end.sv
rtl/vs_lane_sqrt_step.sv
rtl/vs_neutral_list.sv
rtl/vs_pair_generator.sv
rtl/vs_queue_bank.sv
rtl/vs_reset_sync.sv
rtl/vs_solver_lane.sv
rtl/vs_sram_256x64.sv
rtl/vs_sram_512x32.sv
rtl/vs_sram_512x64.sv
rtl/vs_sync.sv
rtl/vs_track_file.sv
rtl/vs_track_ingest.sv
rtl/vs_veto.sv
tests/models/sg13g2_slgcp_1.sv
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
tb/vs_tb_pkg.sv
tb/vs_lane_latency.sv
tb/vs_stream_driver.sv
tb/vs_merger_driver.sv
tb/vs_ahb_master.sv
tb/vs_scoreboard.sv
tb/vertex_selector_tb.sv
