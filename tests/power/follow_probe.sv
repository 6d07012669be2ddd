// Load-duty probe of the frame control repair

// Count the banks that the repair adds, which load in every cycle
module vs_follow_probe (
  input logic clk,
  input logic rst_n
);

  vs_load_counter #(.NAME("u_front_end.u_cluster0.follow_tag"), .ALWAYS(1)) u_cluster0_follow_tag (
    .clk, .active (rst_n), .load (1'b1), .value (u_front_end.u_cluster0.follow_tag));
  vs_load_counter #(.NAME("u_front_end.u_cluster1.follow_tag"), .ALWAYS(1)) u_cluster1_follow_tag (
    .clk, .active (rst_n), .load (1'b1), .value (u_front_end.u_cluster1.follow_tag));
  vs_load_counter #(.NAME("u_front_end.u_track.follow_tag"), .ALWAYS(1)) u_track_follow_tag (
    .clk, .active (rst_n), .load (1'b1), .value (u_front_end.u_track.follow_tag));

endmodule

bind vertex_selector vs_follow_probe u_follow_probe (
  .clk   (core_clk),
  .rst_n (core_rst_sync_n)
);
