// Track file

module vs_track_file
  import vs_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // Load request from frame control
  input  logic                        load,
  input  logic [4:0]                  load_count0,
  input  logic [4:0]                  load_count1,
  output logic                        loaded,

  // Track ring
  output logic                        read_enable0,
  output logic                        read_enable1,
  output logic [3:0]                  read_index,
  input  logic [29:0]                 read_data0,
  input  logic [29:0]                 read_data1,
  output logic                        head_release,

  // Tracks of the frame
  output logic [TRACKS_PER_FRAME-1:0]        track_valid,
  output logic [TRACKS_PER_FRAME-1:0][29:0]  tracks
);

  logic       issuing;
  logic [4:0] issue_index;
  logic [4:0] count0;
  logic [4:0] count1;
  logic       issue;
  logic [4:0] index_now;
  logic [4:0] limit0;
  logic [4:0] limit1;
  logic       final_issue;

  logic       capture_enable0;
  logic       capture_enable1;
  logic [3:0] capture_index;
  logic       write_enable0;
  logic       write_enable1;
  logic [3:0] write_index;

  // Issue one read a cycle per arm
  assign limit0 = load ? load_count0 : count0;
  assign limit1 = load ? load_count1 : count1;
  assign index_now = load ? 5'd0 : issue_index;
  assign issue = load ? ((load_count0 != 5'd0) | (load_count1 != 5'd0)) : issuing;
  assign final_issue = (index_now + 5'd1 >= limit0) & (index_now + 5'd1 >= limit1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      issue_index <= 5'd0;
      count0 <= 5'd0;
      count1 <= 5'd0;
      read_enable0 <= 1'b0;
      read_enable1 <= 1'b0;
      read_index <= 4'd0;
      loaded <= 1'b1;
      head_release <= 1'b0;
    end else begin
      if (load) begin
        count0 <= load_count0;
        count1 <= load_count1;
      end
      issuing <= issue & ~final_issue;
      issue_index <= index_now + 5'd1;
      read_enable0 <= issue & (index_now < limit0);
      read_enable1 <= issue & (index_now < limit1);
      read_index <= index_now[3:0];

      // Report the file complete once the final read is on the SRAM pins.
      // The veto compares its first cluster four cycles later, after the
      // final track has been written.
      if ((load & ~issue) | (issue & final_issue)) begin
        loaded <= 1'b1;
      end else if (load) begin
        loaded <= 1'b0;
      end
      head_release <= (load & ~issue) | (issue & final_issue);
    end
  end

  // Follow the reads to the capture registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_enable0 <= 1'b0;
      capture_enable1 <= 1'b0;
      write_enable0 <= 1'b0;
      write_enable1 <= 1'b0;
    end else begin
      capture_enable0 <= read_enable0;
      capture_enable1 <= read_enable1;
      write_enable0 <= capture_enable0;
      write_enable1 <= capture_enable1;
    end
  end

  always_ff @(posedge clk) begin
    capture_index <= read_index;
    write_index <= capture_index;
  end

  // Arm 0 fills entries upward from 0 and arm 1 downward from 15. The arms
  // hold 16 tracks together, so the two never meet.
  for (genvar entry = 0; entry < TRACKS_PER_FRAME; entry++) begin : g_entry
    logic        from_arm0;
    logic        from_arm1;
    logic        entry_clk;
    logic [29:0] track_q;

    assign from_arm0 = write_enable0 & (write_index == 4'(entry));
    assign from_arm1 = write_enable1 & (write_index == 4'(TRACKS_PER_FRAME - 1 - entry));

    vs_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (from_arm0 | from_arm1),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      track_q <= from_arm0 ? read_data0 : read_data1;
    end

    assign tracks[entry] = track_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        track_valid[entry] <= 1'b0;
      end else if (load) begin
        track_valid[entry] <= 1'b0;
      end else if (from_arm0 | from_arm1) begin
        track_valid[entry] <= 1'b1;
      end
    end
  end

endmodule
