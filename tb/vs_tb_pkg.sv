// Testbench package

package vs_tb_pkg;

  import vs_pkg::*;

  // Register offsets
  localparam logic [7:0] REG_CONTROL    = 8'h00;
  localparam logic [7:0] REG_STATUS     = 8'h04;
  localparam logic [7:0] REG_WINDOW_XY  = 8'h08;
  localparam logic [7:0] REG_WINDOW_T   = 8'h0C;
  localparam logic [7:0] REG_Q_MIN      = 8'h10;
  localparam logic [7:0] REG_Q_MAX      = 8'h14;
  localparam logic [7:0] REG_K_PT       = 8'h18;
  localparam logic [7:0] REG_FRAMES     = 8'h20;

  localparam int STATUS_BUSY         = 0;
  localparam int STATUS_APPLIED      = 1;
  localparam int STATUS_APPLY_ERROR  = 2;
  localparam int STATUS_CORE_WAITING = 3;

  localparam int COUNTER_COUNT = 7;

  // Merger read patterns
  typedef enum int {
    READ_NEVER,
    READ_ALWAYS,
    READ_ALTERNATE,
    READ_RANDOM,
    READ_BURSTS,
    READ_MIXED
  } read_mode_t;

  // Run status
  int unsigned error_count = 0;
  int unsigned error_print_limit = 25;

  function automatic void bench_error(string message);
    error_count++;
    if (error_count <= error_print_limit)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (error_count == error_print_limit)
      $display("ERROR further errors are counted but not printed");
  endfunction

  // Lane latency, kept by the checkers bound into the solver lanes
  int unsigned lane_checkers = 0;
  int unsigned lane_writes   = 0;
  int unsigned lane_rejected = 0;
  longint      lane_worst    = 0;
  longint      lane_least    = 0;

  function automatic void note_lane_latency(longint latency);
    if (lane_writes == 0 || latency > lane_worst)
      lane_worst = latency;
    if (lane_writes == 0 || latency < lane_least)
      lane_least = latency;
    lane_writes++;
  endfunction

  // Pseudo-random numbers
  // The bench draws from its own generators so that a run repeats exactly in
  // every simulator and is not disturbed by a reseeded $urandom. Each process
  // that draws on clock edges owns a generator, because the order in which
  // simulators run processes of one time step differs.
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic longint unsigned seeded_state(int unsigned seed, int unsigned stream);
    longint unsigned state;
    state = {seed, stream} ^ 64'h4F6C_DD1D_9E37_79B9;
    if (state == 0)
      state = 64'h1;
    return state;
  endfunction

  function automatic void seed_random(int unsigned seed);
    random_state = seeded_state(seed, 0);
  endfunction

  function automatic int unsigned next_random(inout longint unsigned state);
    longint unsigned product;
    state = state ^ (state >> 12);
    state = state ^ (state << 25);
    state = state ^ (state >> 27);
    product = state * 64'h2545_F491_4F6C_DD1D;
    return product[63:32];
  endfunction

  function automatic int range_from(inout longint unsigned state, input int low, input int high);
    longint span;
    span = longint'(high) - longint'(low) + 1;
    return int'(longint'(low) + longint'(next_random(state)) % span);
  endfunction

  function automatic int unsigned random_word();
    return next_random(random_state);
  endfunction

  function automatic int random_range(int low, int high);
    return range_from(random_state, low, high);
  endfunction

  function automatic bit random_percent(int percent);
    return random_range(0, 99) < percent;
  endfunction

  // Field packing
  function automatic int clamp_position(int value);
    if (value < -1024)
      return -1024;
    if (value > 1023)
      return 1023;
    return value;
  endfunction

  function automatic int clamp_time(int value);
    if (value < 0)
      return 0;
    if (value > 255)
      return 255;
    return value;
  endfunction

  function automatic logic [63:0] cluster_word(int x, int y, int energy, int hit_time, logic [7:0] tag, bit empty);
    logic [63:0] word;
    word = '0;
    word[CLUSTER_X_LSB +: POSITION_WIDTH]      = POSITION_WIDTH'(x);
    word[CLUSTER_Y_LSB +: POSITION_WIDTH]      = POSITION_WIDTH'(y);
    word[CLUSTER_ENERGY_LSB +: ENERGY_WIDTH]   = ENERGY_WIDTH'(energy);
    word[CLUSTER_TIME_LSB +: TIME_WIDTH]       = TIME_WIDTH'(hit_time);
    word[CLUSTER_TAG_LSB +: TAG_WIDTH]         = tag;
    word[CLUSTER_EMPTY_BIT]                    = empty;
    return word;
  endfunction

  function automatic logic [31:0] track_word(int x, int y, int hit_time, bit arm, bit empty);
    logic [31:0] word;
    word = '0;
    word[TRACK_X_LSB +: POSITION_WIDTH] = POSITION_WIDTH'(x);
    word[TRACK_Y_LSB +: POSITION_WIDTH] = POSITION_WIDTH'(y);
    word[TRACK_TIME_LSB +: TIME_WIDTH]  = TIME_WIDTH'(hit_time);
    word[TRACK_ARM_BIT]                 = arm;
    word[TRACK_EMPTY_BIT]               = empty;
    return word;
  endfunction

  function automatic longint position_value(logic [POSITION_WIDTH-1:0] field);
    logic signed [POSITION_WIDTH-1:0] value;
    value = field;
    return longint'(value);
  endfunction

  function automatic longint field_signed(logic [63:0] word, int lsb);
    return position_value(word[lsb +: POSITION_WIDTH]);
  endfunction

  function automatic longint field_unsigned(logic [63:0] word, int lsb, int width);
    logic [63:0] mask;
    mask = (64'd1 << width) - 64'd1;
    return longint'((word >> lsb) & mask);
  endfunction

  // Configuration registers
  function automatic logic [31:0] window_xy_register(config_t settings);
    return {5'd0, settings.window_y, 5'd0, settings.window_x};
  endfunction

  function automatic config_t config_from_registers(logic [31:0] window_xy, logic [31:0] window_t,
                                                    logic [31:0] q_min, logic [31:0] q_max,
                                                    logic [31:0] k_pt);
    config_t settings;
    settings.window_x = window_xy[10:0];
    settings.window_y = window_xy[26:16];
    settings.window_t = window_t[7:0];
    settings.q_min    = q_min[29:0];
    settings.q_max    = q_max[29:0];
    settings.k_pt     = k_pt[19:0];
    return settings;
  endfunction

  function automatic config_t make_config(int window_x, int window_y, int window_t,
                                         longint q_min, longint q_max, longint k_pt);
    config_t settings;
    settings.window_x = 11'(window_x);
    settings.window_y = 11'(window_y);
    settings.window_t = 8'(window_t);
    settings.q_min    = 30'(q_min);
    settings.q_max    = 30'(q_max);
    settings.k_pt     = 20'(k_pt);
    return settings;
  endfunction

  function automatic string config_text(config_t settings);
    return $sformatf("W=(%0d,%0d,%0d) Q=[%0d,%0d] K_pt=0x%05h", settings.window_x, settings.window_y,
                     settings.window_t, settings.q_min, settings.q_max, settings.k_pt);
  endfunction

  // Solver lane arithmetic
  typedef struct packed {
    logic        pass;
    logic [29:0] q;
    logic [14:0] vertex;
  } lane_result_t;

  function automatic longint floor_sqrt(longint value);
    longint root;
    longint trial;
    root = 0;
    for (int bit_index = 15; bit_index >= 0; bit_index--) begin
      trial = root | (longint'(1) << bit_index);
      if (trial * trial <= value)
        root = trial;
    end
    return root;
  endfunction

  // Intermediate terms of one pair
  typedef struct {
    longint d;
    longint p;
    longint q;
    longint sx;
    longint sy;
    longint s;
  } pair_terms_t;

  // Every intermediate stays below 2^52, so signed 64-bit arithmetic is exact
  // and each right shift of a non-negative value is the floor.
  function automatic pair_terms_t pair_terms(neutral_t a, neutral_t b);
    longint x_a, y_a, e_a, x_b, y_b, e_b;
    longint dx, dy;
    pair_terms_t terms;

    x_a = position_value(a.x);
    y_a = position_value(a.y);
    e_a = longint'({1'b0, a.energy});
    x_b = position_value(b.x);
    y_b = position_value(b.y);
    e_b = longint'({1'b0, b.energy});

    dx       = x_a - x_b;
    dy       = y_a - y_b;
    terms.d  = dx * dx + dy * dy;
    terms.p  = e_a * e_b;
    terms.q  = (terms.d * terms.p) >> 21;
    terms.sx = e_a * x_a + e_b * x_b;
    terms.sy = e_a * y_a + e_b * y_b;
    terms.s  = ((terms.sx * terms.sx) >> 19) + ((terms.sy * terms.sy) >> 19);
    return terms;
  endfunction

  function automatic longint threshold(logic [19:0] k_pt, longint q);
    return (longint'({1'b0, k_pt}) * q) >> 16;
  endfunction

  function automatic lane_result_t evaluate_pair(neutral_t a, neutral_t b, config_t settings);
    pair_terms_t  terms;
    longint       z2;
    lane_result_t result;

    terms = pair_terms(a, b);
    z2    = (terms.q * longint'({1'b0, K_M})) >> 16;

    result.q      = 30'(terms.q);
    result.vertex = 15'(floor_sqrt(z2));
    result.pass   = (terms.q >= longint'({1'b0, settings.q_min})) && (terms.q <= longint'({1'b0, settings.q_max})) &&
                    (terms.s <= threshold(settings.k_pt, terms.q));
    return result;
  endfunction

  function automatic bit track_matches(logic [63:0] cluster, logic [63:0] track, config_t settings);
    longint dx, dy, dt;
    dx = field_signed(cluster, CLUSTER_X_LSB) - field_signed(track, TRACK_X_LSB);
    dy = field_signed(cluster, CLUSTER_Y_LSB) - field_signed(track, TRACK_Y_LSB);
    dt = field_unsigned(cluster, CLUSTER_TIME_LSB, TIME_WIDTH) - field_unsigned(track, TRACK_TIME_LSB, TIME_WIDTH);
    if (dx < 0)
      dx = -dx;
    if (dy < 0)
      dy = -dy;
    if (dt < 0)
      dt = -dt;
    return (dx <= longint'(settings.window_x)) && (dy <= longint'(settings.window_y)) && (dt <= longint'(settings.window_t));
  endfunction

  function automatic neutral_t neutral_from_cluster(logic [63:0] cluster);
    neutral_t entry;
    entry.x      = cluster[CLUSTER_X_LSB +: POSITION_WIDTH];
    entry.y      = cluster[CLUSTER_Y_LSB +: POSITION_WIDTH];
    entry.energy = cluster[CLUSTER_ENERGY_LSB +: ENERGY_WIDTH];
    return entry;
  endfunction

  // Output words
  function automatic logic [63:0] candidate_word(lane_result_t result, int index_a, int index_b, logic [7:0] tag);
    return {2'b00, result.q, tag, 4'(index_a), 4'(index_b), 1'b0, result.vertex};
  endfunction

  function automatic logic [15:0] decision_word(int count, logic [7:0] tag, bit overflow, bit lost,
                                                bit dropped, bit input_error);
    return {input_error, dropped, lost, overflow, tag[4:0], 7'(count)};
  endfunction

  function automatic string candidate_text(logic [63:0] word);
    return $sformatf("%016h (tag %0d, a %0d, b %0d, q %0d, v %0d)", word, word[31:24], word[23:20],
                     word[19:16], word[61:32], word[14:0]);
  endfunction

  function automatic string decision_text(logic [15:0] word);
    return $sformatf("%04h (count %0d, tag5 %0d, ovf %0d, lost %0d, drop %0d, err %0d)", word, word[6:0],
                     word[11:7], word[12], word[13], word[14], word[15]);
  endfunction

  // Tag order
  function automatic int tag_difference(logic [7:0] tag, logic [7:0] reference);
    logic signed [7:0] difference;
    difference = tag - reference;
    return int'(difference);
  endfunction

  `include "vs_slot.svh"
  `include "vs_slot_fifo.svh"
  `include "vs_aligner.svh"
  `include "vs_outcome.svh"
  `include "vs_frame_item.svh"
  `include "vs_stimulus.svh"

endpackage
