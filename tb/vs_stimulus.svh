// Frame stimulus for the three streams

class vs_stimulus;

  logic [7:0]  tag;
  logic [63:0] half0[$];
  logic [63:0] half1[$];
  logic [31:0] tracks[$];

  function new(logic [7:0] frame_tag);
    tag = frame_tag;
  endfunction

  function void add_cluster(int half, int x, int y, int energy, int hit_time);
    logic [63:0] word;
    word = cluster_word(clamp_position(x), clamp_position(y), energy, clamp_time(hit_time), tag, 0);
    if (half == 0)
      half0.push_back(word);
    else
      half1.push_back(word);
  endfunction

  function void add_track(int x, int y, int hit_time, bit arm);
    tracks.push_back(track_word(clamp_position(x), clamp_position(y), clamp_time(hit_time), arm, 0));
  endfunction

  // Place a cluster close to a track so that the windows decide the veto
  function void add_cluster_near(int half, int track_index, int spread_xy, int spread_t, int energy);
    logic [31:0] track;
    track = tracks[track_index];
    add_cluster(half,
                int'(field_signed(64'(track), TRACK_X_LSB)) + random_range(-spread_xy, spread_xy),
                int'(field_signed(64'(track), TRACK_Y_LSB)) + random_range(-spread_xy, spread_xy),
                energy,
                int'(field_unsigned(64'(track), TRACK_TIME_LSB, TIME_WIDTH)) + random_range(-spread_t, spread_t));
  endfunction

  function int cluster_count();
    return half0.size() + half1.size();
  endfunction

  static function int random_energy();
    if (random_percent(10))
      return random_range(0, 16383);
    return random_range(300, 6000);
  endfunction

  // Random content with clusters near tracks at distances around the windows
  static function vs_stimulus random_frame(logic [7:0] frame_tag, int max_half, int max_tracks);
    vs_stimulus frame;
    int         track_total;
    int         half_size;

    frame = new(frame_tag);
    track_total = random_range(0, max_tracks);
    for (int index = 0; index < track_total; index++)
      frame.add_track(random_range(-700, 700), random_range(-700, 700), random_range(20, 235), random_percent(50));

    for (int half = 0; half < 2; half++) begin
      half_size = random_range(0, max_half);
      for (int index = 0; index < half_size; index++)
        if (track_total > 0 && random_percent(40))
          frame.add_cluster_near(half, random_range(0, track_total - 1), 26, 11, random_energy());
        else
          frame.add_cluster(half, random_range(-700, 700), random_range(-700, 700), random_energy(),
                            random_range(0, 255));
    end
    return frame;
  endfunction

  // Full frame in the worst veto order: 16 matched clusters on half 0, 16
  // neutral clusters on half 1 and 16 tracks on one arm. With small_sum set,
  // every |E x| and |E y| stays below 362, so S is 0 and every pair passes
  // whenever the Q window is open.
  static function vs_stimulus full_frame(logic [7:0] frame_tag, bit small_sum);
    vs_stimulus frame;
    int         energy;
    int         reach;
    bit         arm;

    frame = new(frame_tag);
    arm = random_percent(50);
    for (int index = 0; index < TRACKS_PER_FRAME; index++)
      frame.add_track(random_range(640, 1000), random_range(-1000, 1000), random_range(0, 255), arm);

    for (int index = 0; index < TRACKS_PER_FRAME; index++)
      frame.add_cluster_near(0, index, 0, 0, random_energy());

    for (int index = 0; index < NEUTRAL_ENTRIES; index++)
      if (small_sum) begin
        energy = random_range(1, 361);
        reach  = 361 / energy;
        frame.add_cluster(1, random_range(-reach, reach), random_range(-reach, reach), energy, random_range(0, 255));
      end
      else
        frame.add_cluster(1, random_range(-500, 500), random_range(-500, 500), random_energy(), random_range(0, 255));
    return frame;
  endfunction

  // Frame of two neutral clusters, one on each half
  static function vs_stimulus pair_frame(logic [7:0] frame_tag, neutral_t a, neutral_t b);
    vs_stimulus frame;
    frame = new(frame_tag);
    frame.add_cluster(0, int'(position_value(b.x)), int'(position_value(b.y)), b.energy, random_range(0, 255));
    frame.add_cluster(1, int'(position_value(a.x)), int'(position_value(a.y)), a.energy, random_range(0, 255));
    return frame;
  endfunction

  // Place two clusters around a centre with random energies, or return 0 when
  // one of them falls outside the position range
  static function bit place_pair(int center_x, int center_y, int dx, int dy, output neutral_t a, output neutral_t b);
    int x_a, y_a, x_b, y_b;
    x_a = center_x + dx / 2;
    y_a = center_y + dy / 2;
    x_b = x_a - dx;
    y_b = y_a - dy;
    a.x = POSITION_WIDTH'(x_a);
    a.y = POSITION_WIDTH'(y_a);
    b.x = POSITION_WIDTH'(x_b);
    b.y = POSITION_WIDTH'(y_b);
    a.energy = ENERGY_WIDTH'(random_range(1000, 16383));
    b.energy = ENERGY_WIDTH'(random_range(1000, 16383));
    return clamp_position(x_a) == x_a && clamp_position(y_a) == y_a && clamp_position(x_b) == x_b &&
           clamp_position(y_b) == y_b;
  endfunction

  // Draw a pair with |Sx| and |Sy| of at least 2^18 and Q below 2^18, so that
  // one step of K_pt moves T by at most 4 and a single wrong bit of Sx, Sy or
  // their squares moves S by at least one. Return the K_pt that gives
  // T = S + offset, or 0 when no pair was found.
  static function logic [19:0] sum_edge_pair(int offset, output neutral_t a, output neutral_t b);
    pair_terms_t terms;
    longint      target;
    longint      k_pt;

    for (int attempt = 0; attempt < 50000; attempt++) begin
      if (!place_pair(random_range(-300, 300), random_range(-300, 300), random_range(-400, 400),
                      random_range(-400, 400), a, b))
        continue;
      terms = pair_terms(a, b);
      if (terms.sx > -(64'sd1 << 18) && terms.sx < (64'sd1 << 18))
        continue;
      if (terms.sy > -(64'sd1 << 18) && terms.sy < (64'sd1 << 18))
        continue;
      if (terms.q < (64'sd1 << 14) || terms.q >= (64'sd1 << 18))
        continue;
      target = terms.s + offset;
      k_pt   = (target * 65536 + terms.q - 1) / terms.q;
      if (k_pt > 0 && k_pt < (64'sd1 << K_PT_WIDTH) && threshold(20'(k_pt), terms.q) == target)
        return 20'(k_pt);
    end
    return '0;
  endfunction

  // Draw a pair with D and P of at least 2^21, so that a single wrong bit of
  // either moves Q, and with S far enough below T at the largest K_pt that
  // only the Q window decides
  static function bit separation_edge_pair(output neutral_t a, output neutral_t b);
    pair_terms_t terms;

    for (int attempt = 0; attempt < 50000; attempt++) begin
      if (!place_pair(random_range(-100, 100), random_range(-100, 100), random_range(-2000, 2000),
                      random_range(-2000, 2000), a, b))
        continue;
      terms = pair_terms(a, b);
      if (terms.d >= (64'sd1 << 21) && terms.p >= (64'sd1 << 21) && terms.q < (64'sd1 << Q_WIDTH) - 1 &&
          terms.q > 0 && terms.s < terms.q * 15)
        return 1;
    end
    return 0;
  endfunction

endclass
