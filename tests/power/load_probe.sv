// Load-duty probe

module vs_load_counter #(
  parameter string NAME   = "",
  parameter bit    ALWAYS = 1'b0
) (
  input logic         clk,
  input logic         active,
  input logic         load,
  input logic [255:0] value
);

  longint      cycles = 0;
  longint      loads = 0;
  longint      changes = 0;
  logic [255:0] previous;
  bit          started = 0;

  // Count at each edge, before the edge takes effect
  always @(posedge clk) begin
    if (active) begin
      cycles++;
      if (load)
        loads++;
      if (started && value !== previous)
        changes++;
      previous = value;
      started = 1;
    end
    else
      started = 0;
  end

  final
    $display("LOAD_DUTY\tbank\t%s\t%s\t%0d\t%0d\t%0d", NAME, ALWAYS ? "every_cycle" : "condition",
             loads, changes, cycles);

endmodule

module vs_sram_counter #(
  parameter string NAME = ""
) (
  input logic clk,
  input logic active,
  input logic men,
  input logic wen,
  input logic ren
);

  longint cycles = 0;
  longint unknown = 0;
  longint states[8] = '{default: 0};

  always @(posedge clk) begin
    if (active) begin
      cycles++;
      if ($isunknown({men, wen, ren}))
        unknown++;
      else
        states[{men, wen, ren}]++;
    end
  end

  // States in the order MEN, WEN, REN from 000 to 111, then unknown
  final
    $display("LOAD_DUTY\tsram\t%s\t%0d\t%0d\t%0d\t%0d\t%0d\t%0d\t%0d\t%0d\t%0d\t%0d", NAME,
             states[0], states[1], states[2], states[3], states[4], states[5], states[6], states[7], unknown, cycles);

endmodule

module vs_enable_counter #(
  parameter string NAME   = "",
  parameter string ENABLE = "",
  parameter int    PARTS  = 1
) (
  input logic        clk,
  input logic        active,
  input logic [15:0] enables
);

  longint cycles = 0;
  longint loads = 0;

  always @(posedge clk) begin
    if (active) begin
      cycles++;
      loads += $countones(enables);
    end
  end

  // Report part-cycles, so that the duty is the mean over the parts
  final
    $display("LOAD_DUTY\tproposed\t%s\t%s\t%0d\t%0d", NAME, ENABLE, loads, cycles * PARTS);

endmodule

module vs_load_probe (
  input logic clk,
  input logic rst_n
);

  // Full-rate banks and their load conditions
  vs_load_counter #(.NAME("u_counters.count"), .ALWAYS(1)) u_count (
    .clk, .active (rst_n), .load (1'b1), .value (u_counters.count));
  vs_load_counter #(.NAME("u_front_end.u_cluster0.input_word"), .ALWAYS(1)) u_cluster0_input_word (
    .clk, .active (rst_n), .load (1'b1), .value (u_front_end.u_cluster0.input_word));
  vs_load_counter #(.NAME("u_front_end.u_cluster1.input_word"), .ALWAYS(1)) u_cluster1_input_word (
    .clk, .active (rst_n), .load (1'b1), .value (u_front_end.u_cluster1.input_word));
  vs_load_counter #(.NAME("u_front_end.u_track.input_word"), .ALWAYS(1)) u_track_input_word (
    .clk, .active (rst_n), .load (1'b1), .value (u_front_end.u_track.input_word));
  vs_load_counter #(.NAME("u_front_end.u_track.input_tag"), .ALWAYS(1)) u_track_input_tag (
    .clk, .active (rst_n), .load (1'b1), .value (u_front_end.u_track.input_tag));
  vs_load_counter #(.NAME("u_decision.entry_count")) u_entry_count (
    .clk, .active (rst_n), .load (u_decision.push | u_decision.end_valid), .value (u_decision.entry_count));
  vs_load_counter #(.NAME("u_decision.entry_tag")) u_entry_tag (
    .clk, .active (rst_n), .load (u_decision.push), .value (u_decision.entry_tag));
  vs_load_counter #(.NAME("u_front_end.u_track_file.track_valid")) u_track_valid (
    .clk, .active (rst_n),
    .load (u_front_end.u_track_file.load | u_front_end.u_track_file.write_enable0 | u_front_end.u_track_file.write_enable1),
    .value (u_front_end.u_track_file.track_valid));
  vs_load_counter #(.NAME("u_decision.list_count"), .ALWAYS(1)) u_decision_list_count (
    .clk, .active (rst_n), .load (1'b1), .value (u_decision.list_count));
  vs_load_counter #(.NAME("u_decision.merger_decision")) u_merger_decision (
    .clk, .active (rst_n), .load (u_decision.pop), .value (u_decision.merger_decision));
  vs_load_counter #(.NAME("u_front_end.u_frame_control.timer"), .ALWAYS(1)) u_timer (
    .clk, .active (rst_n), .load (1'b1), .value (u_front_end.u_frame_control.timer));
  vs_load_counter #(.NAME("u_queue.occupancy_base"), .ALWAYS(1)) u_occupancy_base (
    .clk, .active (rst_n), .load (1'b1), .value (u_queue.occupancy_base));
  vs_load_counter #(.NAME("u_front_end.u_neutral_list.list_count")) u_neutral_list_count (
    .clk, .active (rst_n), .load (u_front_end.u_neutral_list.open | u_front_end.u_neutral_list.write),
    .value (u_front_end.u_neutral_list.list_count));
  vs_load_counter #(.NAME("u_queue.write_pointer"), .ALWAYS(1)) u_write_pointer (
    .clk, .active (rst_n), .load (1'b1), .value (u_queue.write_pointer));
  vs_load_counter #(.NAME("u_queue.read_base"), .ALWAYS(1)) u_read_base (
    .clk, .active (rst_n), .load (1'b1), .value (u_queue.read_base));
  vs_load_counter #(.NAME("u_decision.entry_complete")) u_entry_complete (
    .clk, .active (rst_n), .load (u_decision.pop | u_decision.push | u_decision.end_valid),
    .value (u_decision.entry_complete));
  vs_load_counter #(.NAME("u_decision.entry_lost")) u_entry_lost (
    .clk, .active (rst_n), .load (u_decision.push | u_decision.end_valid), .value (u_decision.entry_lost));
  vs_load_counter #(.NAME("u_decision.entry_dropped")) u_entry_dropped (
    .clk, .active (rst_n), .load (u_decision.push), .value (u_decision.entry_dropped));
  vs_load_counter #(.NAME("u_decision.entry_overflow")) u_entry_overflow (
    .clk, .active (rst_n), .load (u_decision.push | u_decision.end_valid), .value (u_decision.entry_overflow));
  vs_load_counter #(.NAME("u_decision.entry_error")) u_entry_error (
    .clk, .active (rst_n), .load (u_decision.push), .value (u_decision.entry_error));
  vs_load_counter #(.NAME("u_decision.entry_list"), .ALWAYS(1)) u_entry_list (
    .clk, .active (rst_n), .load (1'b1), .value (u_decision.entry_list));
  vs_load_counter #(.NAME("u_decision.entry_open"), .ALWAYS(1)) u_entry_open (
    .clk, .active (rst_n), .load (1'b1), .value (u_decision.entry_open));
  vs_load_counter #(.NAME("u_front_end.u_track.head_tag"), .ALWAYS(1)) u_track_head_tag (
    .clk, .active (rst_n), .load (1'b1), .value (u_front_end.u_track.head_tag));
  vs_load_counter #(.NAME("u_front_end.u_cluster0.head_tag"), .ALWAYS(1)) u_cluster0_head_tag (
    .clk, .active (rst_n), .load (1'b1), .value (u_front_end.u_cluster0.head_tag));
  vs_load_counter #(.NAME("u_front_end.u_cluster1.head_tag"), .ALWAYS(1)) u_cluster1_head_tag (
    .clk, .active (rst_n), .load (1'b1), .value (u_front_end.u_cluster1.head_tag));
  vs_load_counter #(.NAME("u_front_end.u_frame_control.compared_tag"), .ALWAYS(1)) u_compared_tag (
    .clk, .active (rst_n), .load (1'b1), .value (u_front_end.u_frame_control.compared_tag));
  vs_load_counter #(.NAME("u_front_end.u_frame_control.veto_tag")) u_veto_tag (
    .clk, .active (rst_n), .load (u_front_end.u_frame_control.start_now), .value (u_front_end.u_frame_control.veto_tag));
  vs_load_counter #(.NAME("u_front_end.u_pair_generator.pair_tag")) u_pair_tag (
    .clk, .active (rst_n), .load (u_front_end.u_pair_generator.issue_valid[0]),
    .value (u_front_end.u_pair_generator.pair_tag));
  vs_load_counter #(.NAME("u_front_end.u_track.open_tag")) u_track_open_tag (
    .clk, .active (rst_n), .load (u_front_end.u_track.take), .value (u_front_end.u_track.open_tag));
  vs_load_counter #(.NAME("u_front_end.u_cluster0.open_tag")) u_cluster0_open_tag (
    .clk, .active (rst_n), .load (u_front_end.u_cluster0.take), .value (u_front_end.u_cluster0.open_tag));
  vs_load_counter #(.NAME("u_front_end.u_cluster1.open_tag")) u_cluster1_open_tag (
    .clk, .active (rst_n), .load (u_front_end.u_cluster1.take), .value (u_front_end.u_cluster1.open_tag));

  // Enables that the RTL does not have yet
  logic [6:0] count_step;

  for (genvar index = 0; index < 7; index++) begin : g_step
    assign count_step[index] = u_counters.step[index] != 2'd0;
  end

  vs_enable_counter #(.NAME("u_counters.count"), .ENABLE("step_or_carry_per_half"), .PARTS(14)) u_count_enable (
    .clk, .active (rst_n), .enables ({2'b00, u_counters.carry, count_step}));
  vs_enable_counter #(.NAME("u_front_end.u_cluster0.input_word"), .ENABLE("valid_and_ready")) u_cluster0_enable (
    .clk, .active (rst_n), .enables (16'(u_front_end.u_cluster0.valid & u_front_end.u_cluster0.ready)));
  vs_enable_counter #(.NAME("u_front_end.u_cluster1.input_word"), .ENABLE("valid_and_ready")) u_cluster1_enable (
    .clk, .active (rst_n), .enables (16'(u_front_end.u_cluster1.valid & u_front_end.u_cluster1.ready)));
  vs_enable_counter #(.NAME("u_front_end.u_track.input_word"), .ENABLE("valid_and_ready")) u_track_enable (
    .clk, .active (rst_n), .enables (16'(u_front_end.u_track.valid & u_front_end.u_track.ready)));
  vs_enable_counter #(.NAME("u_front_end.u_track.input_tag"), .ENABLE("valid_and_ready")) u_track_tag_enable (
    .clk, .active (rst_n), .enables (16'(u_front_end.u_track.valid & u_front_end.u_track.ready)));

  // SRAM controls
  vs_sram_counter #(.NAME("u_queue.g_bank[0].u_bank.u_sram.u_macro")) u_queue_sram0 (
    .clk, .active (rst_n), .men (u_queue.g_bank[0].u_bank.u_sram.u_macro.A_MEN),
    .wen (u_queue.g_bank[0].u_bank.u_sram.u_macro.A_WEN), .ren (u_queue.g_bank[0].u_bank.u_sram.u_macro.A_REN));
  vs_sram_counter #(.NAME("u_queue.g_bank[1].u_bank.u_sram.u_macro")) u_queue_sram1 (
    .clk, .active (rst_n), .men (u_queue.g_bank[1].u_bank.u_sram.u_macro.A_MEN),
    .wen (u_queue.g_bank[1].u_bank.u_sram.u_macro.A_WEN), .ren (u_queue.g_bank[1].u_bank.u_sram.u_macro.A_REN));
  vs_sram_counter #(.NAME("u_front_end.u_cluster0.u_sram.u_macro")) u_cluster0_sram (
    .clk, .active (rst_n), .men (u_front_end.u_cluster0.u_sram.u_macro.A_MEN),
    .wen (u_front_end.u_cluster0.u_sram.u_macro.A_WEN), .ren (u_front_end.u_cluster0.u_sram.u_macro.A_REN));
  vs_sram_counter #(.NAME("u_front_end.u_cluster1.u_sram.u_macro")) u_cluster1_sram (
    .clk, .active (rst_n), .men (u_front_end.u_cluster1.u_sram.u_macro.A_MEN),
    .wen (u_front_end.u_cluster1.u_sram.u_macro.A_WEN), .ren (u_front_end.u_cluster1.u_sram.u_macro.A_REN));
  vs_sram_counter #(.NAME("u_front_end.u_track.u_sram0.u_macro")) u_track_sram0 (
    .clk, .active (rst_n), .men (u_front_end.u_track.u_sram0.u_macro.A_MEN),
    .wen (u_front_end.u_track.u_sram0.u_macro.A_WEN), .ren (u_front_end.u_track.u_sram0.u_macro.A_REN));
  vs_sram_counter #(.NAME("u_front_end.u_track.u_sram1.u_macro")) u_track_sram1 (
    .clk, .active (rst_n), .men (u_front_end.u_track.u_sram1.u_macro.A_MEN),
    .wen (u_front_end.u_track.u_sram1.u_macro.A_WEN), .ren (u_front_end.u_track.u_sram1.u_macro.A_REN));

  initial
    $display("LOAD_DUTY probe bound into %m");

endmodule

// Count on the core clock once its reset is released
bind vertex_selector vs_load_probe u_load_probe (
  .clk   (core_clk),
  .rst_n (core_rst_sync_n)
);
