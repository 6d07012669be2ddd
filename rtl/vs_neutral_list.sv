// Neutral lists

module vs_neutral_list
  import vs_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // Fill side
  input  logic                                  open,
  input  logic                                  open_list,
  input  logic [7:0]                            open_tag,
  input  lane_config_t                          open_config,
  input  logic                                  append,
  input  neutral_t                              append_data,
  input  logic                                  finish,
  output logic                                  event_overflow,

  // Pair side
  input  logic                                  done,
  input  logic                                  done_list,
  input  logic [1:0]                            list_release,
  output logic [1:0]                            list_free,
  output logic [1:0]                            list_active,
  output logic [1:0]                            list_closed,
  output logic [1:0][4:0]                       list_count,
  output logic [1:0][7:0]                       list_tag,
  output logic [1:0]                            list_overflow,
  output neutral_t [1:0][NEUTRAL_ENTRIES-1:0]   entries,
  output lane_config_t [1:0]                    list_config
);

  logic       fill_list;
  logic [1:0] in_lane;
  logic       room;
  logic       write;

  // Append to the list of the frame in the veto
  assign room = ~list_count[fill_list][4];
  assign write = append & room;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_list <= 1'b0;
      event_overflow <= 1'b0;
    end else begin
      if (open) begin
        fill_list <= open_list;
      end
      event_overflow <= append & ~room;
    end
  end

  for (genvar list = 0; list < 2; list++) begin : g_list
    logic         config_clk;
    logic [7:0]   tag_q;
    lane_config_t config_q;

    // Follow each list to its release
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        list_active[list] <= 1'b0;
        list_closed[list] <= 1'b0;
        list_count[list] <= 5'd0;
        list_overflow[list] <= 1'b0;
        in_lane[list] <= 1'b0;
      end else begin
        if (open & (open_list == list)) begin
          list_active[list] <= 1'b1;
          list_closed[list] <= 1'b0;
          list_count[list] <= 5'd0;
          list_overflow[list] <= 1'b0;
        end else begin
          if (write & (fill_list == list)) begin
            list_count[list] <= list_count[list] + 5'd1;
          end
          if (append & ~room & (fill_list == list)) begin
            list_overflow[list] <= 1'b1;
          end
          if (finish & (fill_list == list)) begin
            list_closed[list] <= 1'b1;
          end
        end
        if (done & (done_list == list)) begin
          list_active[list] <= 1'b0;
          in_lane[list] <= 1'b1;
        end else if (list_release[list]) begin
          in_lane[list] <= 1'b0;
        end
      end
    end

    assign list_free[list] = ~list_active[list] & ~in_lane[list];

    // Copy tag and lane settings at veto start
    vs_clock_gate u_config_gate (
      .clk       (clk),
      .enable    (open & (open_list == list)),
      .scan_en   (scan_en),
      .gated_clk (config_clk)
    );

    always_ff @(posedge config_clk) begin
      tag_q <= open_tag;
      config_q <= open_config;
    end

    assign list_tag[list] = tag_q;
    assign list_config[list] = config_q;

    // Store the entries
    for (genvar entry = 0; entry < NEUTRAL_ENTRIES; entry++) begin : g_entry
      logic     entry_clk;
      neutral_t entry_q;

      vs_clock_gate u_entry_gate (
        .clk       (clk),
        .enable    (write & (fill_list == list) & (list_count[list][3:0] == entry)),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_q <= append_data;
      end

      assign entries[list][entry] = entry_q;
    end
  end

endmodule
