// Frame control

module vs_frame_control
  import vs_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  // Cluster half 0 head
  input  logic       closed0,
  input  logic       spare0,
  input  logic [7:0] tag0,
  input  logic [5:0] count0,
  input  logic       error0,
  output logic       release0,

  // Cluster half 1 head
  input  logic       closed1,
  input  logic       spare1,
  input  logic [7:0] tag1,
  input  logic [5:0] count1,
  input  logic       error1,
  output logic       release1,

  // Track head
  input  logic       track_closed,
  input  logic       track_spare,
  input  logic [7:0] track_tag,
  input  logic       track_error,
  output logic       track_drop,

  // Track file
  output logic       load,
  input  logic       loaded,

  // Veto and neutral lists
  output logic       veto_start,
  output logic [5:0] veto_count0,
  output logic [5:0] veto_count1,
  output logic       veto_list,
  output logic [7:0] veto_tag,
  input  logic       veto_finish,
  input  logic [1:0] list_free,

  // Configuration
  input  logic       config_pending,
  output logic       config_apply,

  // Frame records
  output logic       record_valid,
  output logic       record_dropped,
  output logic       record_list,
  output logic [7:0] record_tag,
  output logic       record_error,
  input  logic       record_ready,

  // Counter events
  output logic       event_frame,
  output logic       event_drop,
  output logic       event_error
);

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    VETO,
    RELEASE,
    SETTLE
  } state_t;

  state_t      state;
  logic        loss;
  logic [11:0] timer;
  logic        next_list;

  logic [2:0]  closed;
  logic [2:0]  spare;
  logic [7:0]  tags [3];
  logic        all_closed;
  logic        partial;
  logic [2:0]  candidates;
  logic [7:0]  reference;
  logic signed [7:0] difference [3];
  logic [7:0]  oldest_tag;
  logic [2:0]  drop_mask;
  logic        same;

  logic [6:0]  cluster_sum;
  logic        too_many;
  logic        input_error;

  logic        compared_start;
  logic        compared_drop;
  logic [2:0]  compared_mask;
  logic [7:0]  compared_drop_tag;
  logic [7:0]  compared_tag;
  logic        compared_error;
  logic [5:0]  compared_count0;
  logic [5:0]  compared_count1;
  logic        compared_partial;
  logic        compared_all_closed;

  logic        can_act;
  logic        start_now;
  logic        drop_now;

  assign closed = {track_closed, closed1, closed0};
  assign spare = {track_spare, spare1, spare0};
  assign tags[0] = tag0;
  assign tags[1] = tag1;
  assign tags[2] = track_tag;
  assign all_closed = &closed;
  assign partial = (|closed) & ~all_closed;

  // Choose the heads that may be dropped. In the stream-loss state a stream
  // keeps its newest closed frame, so that the streams can meet again when
  // the lost one returns.
  always_comb begin
    if (all_closed) begin
      candidates = 3'b111;
    end else if (loss) begin
      candidates = closed & spare;
    end else begin
      candidates = 3'b000;
    end
  end

  // Measure tag differences from the half 0 head. While half 0 has no
  // closed frame the first closed head serves instead, because a stale tag
  // can lie at any distance.
  always_comb begin
    if (closed[0]) begin
      reference = tags[0];
    end else if (closed[1]) begin
      reference = tags[1];
    end else begin
      reference = tags[2];
    end
    for (int head = 0; head < 3; head++) begin
      difference[head] = tags[head] - reference;
    end
  end

  // Drop every closed head whose tag is as old as the oldest candidate
  always_comb begin
    for (int head = 0; head < 3; head++) begin
      drop_mask[head] = closed[head];
      for (int other = 0; other < 3; other++) begin
        if (candidates[other] & (difference[other] < difference[head])) begin
          drop_mask[head] = 1'b0;
        end
      end
    end
    if (drop_mask[0]) begin
      oldest_tag = tags[0];
    end else if (drop_mask[1]) begin
      oldest_tag = tags[1];
    end else begin
      oldest_tag = tags[2];
    end
  end

  assign same = all_closed & (tag0 == tag1) & (tag0 == track_tag);

  // Apply the frame limit in veto order
  assign cluster_sum = {1'b0, count0} + {1'b0, count1};
  assign too_many = cluster_sum > 7'(CLUSTERS_PER_SLOT);
  assign input_error = error0 | error1 | track_error | too_many;

  // Register the outcome of the comparison. A release reaches the head
  // registers one cycle later and this stage another cycle later, so frame
  // control waits two cycles after every release.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compared_start <= 1'b0;
      compared_drop <= 1'b0;
      compared_mask <= 3'b000;
      compared_partial <= 1'b0;
      compared_all_closed <= 1'b0;
    end else begin
      compared_start <= same;
      compared_drop <= (candidates != 3'b000) & ~same;
      compared_mask <= drop_mask;
      compared_partial <= partial;
      compared_all_closed <= all_closed;
    end
  end

  always_ff @(posedge clk) begin
    compared_drop_tag <= oldest_tag;
    compared_tag <= tag0;
    compared_error <= input_error;
    compared_count0 <= count0;
    compared_count1 <= too_many ? 6'(CLUSTERS_PER_SLOT) - count0 : count1;
  end

  // Act on the heads
  assign can_act = (state == IDLE) & ~config_pending & record_ready;
  assign start_now = can_act & compared_start;
  assign drop_now = can_act & compared_drop;
  assign config_apply = (state == IDLE) & config_pending;

  assign record_valid = start_now | drop_now;
  assign record_dropped = compared_drop;
  assign record_list = next_list;
  assign record_tag = compared_start ? compared_tag : compared_drop_tag;
  assign record_error = compared_error;

  assign load = start_now;
  assign veto_start = (state == LOAD) & loaded & list_free[veto_list];

  assign release0 = (drop_now & compared_mask[0]) | veto_finish;
  assign release1 = (drop_now & compared_mask[1]) | veto_finish;
  assign track_drop = drop_now & compared_mask[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      next_list <= 1'b0;
      veto_list <= 1'b0;
      veto_tag <= 8'd0;
      veto_count0 <= 6'd0;
      veto_count1 <= 6'd0;
    end else begin
      case (state)
        IDLE: begin
          if (start_now) begin
            state <= LOAD;
          end else if (drop_now) begin
            state <= RELEASE;
          end
        end
        LOAD: begin
          if (veto_start) begin
            state <= VETO;
          end
        end
        VETO: begin
          if (veto_finish) begin
            state <= RELEASE;
          end
        end
        RELEASE: begin
          state <= SETTLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
      if (start_now) begin
        next_list <= ~next_list;
        veto_list <= next_list;
        veto_tag <= compared_tag;
        veto_count0 <= compared_count0;
        veto_count1 <= compared_count1;
      end
    end
  end

  // Enter the stream-loss state when one stream has waited too long
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loss <= 1'b0;
      timer <= 12'd0;
    end else begin
      if ((state == IDLE) & ~loss & compared_partial) begin
        if (timer == 12'(LOSS_TIMEOUT - 1)) begin
          loss <= 1'b1;
          timer <= 12'd0;
        end else begin
          timer <= timer + 12'd1;
        end
      end else begin
        timer <= 12'd0;
      end
      if ((state == IDLE) & compared_all_closed) begin
        loss <= 1'b0;
      end
    end
  end

  // Pulse the counter events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_frame <= 1'b0;
      event_drop <= 1'b0;
      event_error <= 1'b0;
    end else begin
      event_frame <= start_now;
      event_drop <= drop_now;
      event_error <= start_now & compared_error;
    end
  end

endmodule
