// Residual unit testbench, with both rail memories
`timescale 1ns/1ps

module rpe_residual_tb;

  typedef struct {
    logic [15:0] y0;
    logic [15:0] dy;
    logic [15:0] z0;
    logic [15:0] dz;
    logic [15:0] origin;
    logic [3:0]  shift;
    logic [15:0] gate;
    logic [15:0] crown_low;
    logic [15:0] crown_high;
    logic [15:0] gauge_band;
  } settings_t;

  typedef struct {
    longint y;
    longint z;
    longint e;
    longint g;
    bit     outlier;
    bit     in_range;
  } result_t;

  typedef struct {
    int     rail;
    bit     second;
    longint arrival;
    int     row;
    int     column;
    settings_t settings;
    logic [15:0] oy;
    logic [15:0] oz;
    bit     gated;
    result_t result;
    result_t seen;
  } point_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #4.237 clk = ~clk;

  // Rail-side stimulus
  logic        enable [2];
  logic        ev_frame_start [2];
  logic        ev_frame_end [2];
  logic        ev_frame_void [2];
  logic        ev_row_end [2];
  logic        ev_short_row [2];
  logic        point_valid [2];
  logic [8:0]  point_row [2];
  logic [31:0] point_word [2];
  logic        window_read [2];
  logic        window_read_buffer [2];
  logic [8:0]  window_read_row [2];
  logic        load_write [2];
  logic [8:0]  load_index;
  logic [31:0] load_data;
  settings_t   applied [2];
  settings_t   previous [2];
  logic [15:0] offset_y_pred [2];
  logic [15:0] offset_z_pred [2];
  logic [15:0] offset_y_est [2];
  logic [15:0] offset_z_est [2];
  logic        reacquire [2];
  logic        pass_start;
  logic [1:0]  pass_rails;
  logic        pass_buffer [2];

  // Connections
  logic        window_grant [2];
  logic        window_data_valid [2];
  logic [31:0] window_data [2];
  logic        current_buffer [2];
  logic        point_current [2];
  logic [1:0]  written [2];
  logic        outlier_write [2];
  logic [8:0]  outlier_row [2];
  logic        outlier_buffer [2];
  logic        pass_read [2];
  logic        pass_read_buffer [2];
  logic [8:0]  pass_read_row [2];
  logic        pass_grant [2];
  logic        pass_data_valid [2];
  logic [31:0] pass_data [2];
  logic        profile_read [2];
  logic [8:0]  profile_index [2];
  logic        profile_data_valid [2];
  logic [31:0] profile_data [2];
  logic        record_valid [2];
  logic [63:0] record_data [2];
  logic [9:0]  count [2];
  logic [41:0] sum_g2 [2];
  logic [25:0] sum_g [2];
  logic [41:0] sum_gr [2];
  logic [25:0] sum_r [2];
  logic        pass_busy [2];
  logic        pass_done;
  logic [24:0] crown_sum [2];
  logic [9:0]  crown_count [2];
  logic [24:0] gauge_sum [2];
  logic [9:0]  gauge_count [2];

  for (genvar rail = 0; rail < 2; rail++) begin : g_memory
    rpe_rail_memory #(
      .RAIL(1'(rail))
    ) u_mem (
      .clk               (clk),
      .rst_n             (rst_n),
      .enable            (enable[rail]),
      .trace             (1'b0),
      .ev_frame_start    (ev_frame_start[rail]),
      .ev_frame_end      (ev_frame_end[rail]),
      .ev_frame_void     (ev_frame_void[rail]),
      .ev_row_end        (ev_row_end[rail]),
      .ev_short_row      (ev_short_row[rail]),
      .point_valid       (point_valid[rail]),
      .point_row         (point_row[rail]),
      .point_word        (point_word[rail]),
      .outlier_write     (outlier_write[rail]),
      .outlier_row       (outlier_row[rail]),
      .outlier_buffer    (outlier_buffer[rail]),
      .window_read       (window_read[rail]),
      .window_read_buffer(window_read_buffer[rail]),
      .window_read_row   (window_read_row[rail]),
      .window_grant      (window_grant[rail]),
      .window_data_valid (window_data_valid[rail]),
      .window_data       (window_data[rail]),
      .pass_read         (pass_read[rail]),
      .pass_read_buffer  (pass_read_buffer[rail]),
      .pass_read_row     (pass_read_row[rail]),
      .pass_grant        (pass_grant[rail]),
      .pass_data_valid   (pass_data_valid[rail]),
      .pass_data         (pass_data[rail]),
      .profile_read      (profile_read[rail]),
      .profile_index     (profile_index[rail]),
      .profile_data_valid(profile_data_valid[rail]),
      .profile_data      (profile_data[rail]),
      .load_write        (load_write[rail]),
      .load_index        (load_index),
      .load_data         (load_data),
      .current_buffer    (current_buffer[rail]),
      .point_buffer      (),
      .point_current     (point_current[rail]),
      .written           (written[rail]),
      .record_valid      (record_valid[rail]),
      .record_data       (record_data[rail])
    );
  end

  rpe_residual u_resid (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_en                (1'b0),
    .point_valid_a          (point_valid[0]),
    .point_row_a            (point_row[0]),
    .point_word_a           (point_word[0]),
    .ev_frame_start_a       (ev_frame_start[0]),
    .current_buffer_a       (current_buffer[0]),
    .point_current_a        (point_current[0]),
    .enable_a               (enable[0]),
    .point_valid_b          (point_valid[1]),
    .point_row_b            (point_row[1]),
    .point_word_b           (point_word[1]),
    .ev_frame_start_b       (ev_frame_start[1]),
    .current_buffer_b       (current_buffer[1]),
    .point_current_b        (point_current[1]),
    .enable_b               (enable[1]),
    .applied_y0_a           (applied[0].y0),
    .applied_dy_a           (applied[0].dy),
    .applied_z0_a           (applied[0].z0),
    .applied_dz_a           (applied[0].dz),
    .applied_origin_a       (applied[0].origin),
    .applied_pitch_shift_a  (applied[0].shift),
    .applied_outlier_gate_a (applied[0].gate),
    .applied_crown_low_a    (applied[0].crown_low),
    .applied_crown_high_a   (applied[0].crown_high),
    .applied_gauge_band_a   (applied[0].gauge_band),
    .applied_y0_b           (applied[1].y0),
    .applied_dy_b           (applied[1].dy),
    .applied_z0_b           (applied[1].z0),
    .applied_dz_b           (applied[1].dz),
    .applied_origin_b       (applied[1].origin),
    .applied_pitch_shift_b  (applied[1].shift),
    .applied_outlier_gate_b (applied[1].gate),
    .applied_crown_low_b    (applied[1].crown_low),
    .applied_crown_high_b   (applied[1].crown_high),
    .applied_gauge_band_b   (applied[1].gauge_band),
    .previous_y0_a          (previous[0].y0),
    .previous_dy_a          (previous[0].dy),
    .previous_z0_a          (previous[0].z0),
    .previous_dz_a          (previous[0].dz),
    .previous_origin_a      (previous[0].origin),
    .previous_pitch_shift_a (previous[0].shift),
    .previous_outlier_gate_a(previous[0].gate),
    .previous_crown_low_a   (previous[0].crown_low),
    .previous_crown_high_a  (previous[0].crown_high),
    .previous_gauge_band_a  (previous[0].gauge_band),
    .previous_y0_b          (previous[1].y0),
    .previous_dy_b          (previous[1].dy),
    .previous_z0_b          (previous[1].z0),
    .previous_dz_b          (previous[1].dz),
    .previous_origin_b      (previous[1].origin),
    .previous_pitch_shift_b (previous[1].shift),
    .previous_outlier_gate_b(previous[1].gate),
    .previous_crown_low_b   (previous[1].crown_low),
    .previous_crown_high_b  (previous[1].crown_high),
    .previous_gauge_band_b  (previous[1].gauge_band),
    .offset_y_pred_a        (offset_y_pred[0]),
    .offset_z_pred_a        (offset_z_pred[0]),
    .offset_y_est_a         (offset_y_est[0]),
    .offset_z_est_a         (offset_z_est[0]),
    .offset_y_pred_b        (offset_y_pred[1]),
    .offset_z_pred_b        (offset_z_pred[1]),
    .offset_y_est_b         (offset_y_est[1]),
    .offset_z_est_b         (offset_z_est[1]),
    .reacquire_a            (reacquire[0]),
    .reacquire_b            (reacquire[1]),
    .count_a                (count[0]),
    .sum_g2_a               (sum_g2[0]),
    .sum_g_a                (sum_g[0]),
    .sum_gr_a               (sum_gr[0]),
    .sum_r_a                (sum_r[0]),
    .count_b                (count[1]),
    .sum_g2_b               (sum_g2[1]),
    .sum_g_b                (sum_g[1]),
    .sum_gr_b               (sum_gr[1]),
    .sum_r_b                (sum_r[1]),
    .outlier_write_a        (outlier_write[0]),
    .outlier_row_a          (outlier_row[0]),
    .outlier_buffer_a       (outlier_buffer[0]),
    .outlier_write_b        (outlier_write[1]),
    .outlier_row_b          (outlier_row[1]),
    .outlier_buffer_b       (outlier_buffer[1]),
    .pass_start             (pass_start),
    .pass_rails             (pass_rails),
    .pass_buffer_a          (pass_buffer[0]),
    .pass_buffer_b          (pass_buffer[1]),
    .pass_busy_a            (pass_busy[0]),
    .pass_busy_b            (pass_busy[1]),
    .pass_done              (pass_done),
    .crown_sum_a            (crown_sum[0]),
    .crown_count_a          (crown_count[0]),
    .gauge_sum_a            (gauge_sum[0]),
    .gauge_count_a          (gauge_count[0]),
    .crown_sum_b            (crown_sum[1]),
    .crown_count_b          (crown_count[1]),
    .gauge_sum_b            (gauge_sum[1]),
    .gauge_count_b          (gauge_count[1]),
    .pass_read_a            (pass_read[0]),
    .pass_read_buffer_a     (pass_read_buffer[0]),
    .pass_read_row_a        (pass_read_row[0]),
    .pass_grant_a           (pass_grant[0]),
    .pass_data_valid_a      (pass_data_valid[0]),
    .pass_data_a            (pass_data[0]),
    .pass_read_b            (pass_read[1]),
    .pass_read_buffer_b     (pass_read_buffer[1]),
    .pass_read_row_b        (pass_read_row[1]),
    .pass_grant_b           (pass_grant[1]),
    .pass_data_valid_b      (pass_data_valid[1]),
    .pass_data_b            (pass_data[1]),
    .profile_read_a         (profile_read[0]),
    .profile_index_a        (profile_index[0]),
    .profile_data_valid_a   (profile_data_valid[0]),
    .profile_data_a         (profile_data[0]),
    .profile_read_b         (profile_read[1]),
    .profile_index_b        (profile_index[1]),
    .profile_data_valid_b   (profile_data_valid[1]),
    .profile_data_b         (profile_data[1])
  );

  // Checks
  int     errors = 0;
  int     checks = 0;
  longint edge_count = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at edge %0d: %s", edge_count, message);
    end
  endtask

  task automatic expect_equal(input string what, input longint actual, input longint expected);
    checks++;
    if (actual != expected) begin
      fail($sformatf("%s is %0d, expected %0d", what, actual, expected));
    end
  endtask

  // Reference arithmetic, written from the specification
  function automatic longint sat16(input longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return value;
  endfunction

  function automatic longint round_shift(input longint value, input int shift);
    longint magnitude;
    if (shift == 0) return value;
    magnitude = ((value < 0 ? -value : value) + (longint'(1) << (shift - 1))) >>> shift;
    return value < 0 ? -magnitude : magnitude;
  endfunction

  function automatic longint s16(input logic [15:0] value);
    return longint'(signed'(value));
  endfunction

  logic [15:0] profile_height [2][512];
  logic [15:0] profile_step [2][512];

  function automatic result_t residual(input int rail, input int row, input int column, input settings_t s,
                                       input logic [15:0] oy, input logic [15:0] oz, input bit gated);
    result_t r;
    longint  u;
    longint  w;
    longint  t;
    longint  index;
    longint  fraction;
    longint  design_height;
    int      m;
    m = s.shift > 8 ? 8 : int'(s.shift);
    u = sat16(s16(s.y0) + longint'(row) * s16(s.dy));
    w = sat16(s16(s.z0) + round_shift(longint'(column) * s16(s.dz), 6));
    r.y = sat16(u - s16(oy));
    r.z = sat16(w - s16(oz));
    t = r.y - s16(s.origin);
    r.e = 0;
    r.g = 0;
    if (t < 0 || (t >>> m) > 511) begin
      r.in_range = 0;
      r.outlier = 1;
      return r;
    end
    index = t >>> m;
    fraction = t - (index << m);
    design_height = sat16(s16(profile_height[rail][index]) + round_shift(s16(profile_step[rail][index]) * fraction, m));
    r.e = sat16(r.z - design_height);
    r.g = sat16(s16(profile_step[rail][index]) * (longint'(1) << (8 - m)));
    r.in_range = 1;
    r.outlier = gated && (r.e < 0 ? -r.e : r.e) > longint'(s.gate);
    return r;
  endfunction

  // Frame bookkeeping
  logic [31:0] words [2][2][512];
  settings_t   frame_settings [2][2];
  logic [15:0] frame_oy [2];
  logic [15:0] frame_oz [2];
  bit          frame_reacquire [2];
  int          frame_count [2];
  longint      expect_n [2];
  longint      expect_g2 [2];
  longint      expect_g1 [2];
  longint      expect_gr [2];
  longint      expect_r1 [2];
  longint      arrival [2][$];
  int          latency_worst = 0;
  int          wait_worst = 0;
  int          points_done = 0;
  int          outliers_seen = 0;
  int          out_of_range_seen = 0;
  int          ungated_seen = 0;
  int          ungated_out_of_range = 0;
  int          window_conflicts = 0;
  int          second_points = 0;
  int          issue_gap_least = 1000;
  longint      last_issue = -1000;
  int          shift_seen [9];

  // Points in the residual unit, oldest first
  point_t      in_flight [$];

  // Sample the unit at every edge
  always @(posedge clk) begin
    edge_count++;
    if (rst_n) begin
      // Compare the intermediate values at the cycles that hold them
      if (u_resid.phase == 3'd4 && u_resid.valid0 && in_flight.size() > 0) begin
        expect_equal("y", s16(u_resid.y_value), in_flight[in_flight.size() - 1].result.y);
        in_flight[in_flight.size() - 1].seen.y = s16(u_resid.y_value);
      end
      if (u_resid.phase == 3'd7 && u_resid.valid0 && in_flight.size() > 0) begin
        expect_equal("z", s16(u_resid.z_value), in_flight[in_flight.size() - 1].result.z);
        in_flight[in_flight.size() - 1].seen.z = s16(u_resid.z_value);
      end
      if (u_resid.phase == 3'd7 && u_resid.valid1) begin
        int slot1;
        slot1 = u_resid.valid0 ? in_flight.size() - 2 : in_flight.size() - 1;
        if (slot1 < 0) begin
          fail("no point in slot 1");
        end else begin
          expect_equal("outlier", longint'(u_resid.outlier1), longint'(in_flight[slot1].result.outlier));
          in_flight[slot1].seen.outlier = u_resid.outlier1;
          in_flight[slot1].seen.in_range = u_resid.in_range1;
          in_flight[slot1].seen.e = s16(u_resid.residual);
          in_flight[slot1].seen.g = s16(u_resid.slope);
          if (in_flight[slot1].result.in_range) begin
            expect_equal("e", s16(u_resid.residual), in_flight[slot1].result.e);
            expect_equal("g", s16(u_resid.slope), in_flight[slot1].result.g);
          end
        end
      end

      // Note an issue and compute its expected result
      if (u_resid.phase == 3'd7 && (u_resid.issue_a || u_resid.issue_b || u_resid.issue_second)) begin
        point_t point;
        settings_t s;
        point.second = u_resid.issue_second;
        if (u_resid.issue_a) begin
          point.rail = 0;
          point.row = u_resid.wait_row_a;
          point.column = u_resid.wait_column_a;
        end else if (u_resid.issue_b) begin
          point.rail = 1;
          point.row = u_resid.wait_row_b;
          point.column = u_resid.wait_column_b;
        end else begin
          point.rail = u_resid.pass_rail;
          point.row = u_resid.held_row;
          point.column = u_resid.held_column;
          second_points++;
        end
        if (point.second) begin
          s = frame_settings[point.rail][pass_buffer[point.rail]];
          point.oy = offset_y_est[point.rail];
          point.oz = offset_z_est[point.rail];
          point.gated = 1'b1;
        end else begin
          s = applied[point.rail];
          point.oy = frame_oy[point.rail];
          point.oz = frame_oz[point.rail];
          point.gated = !frame_reacquire[point.rail];
        end
        point.settings = s;
        point.result = residual(point.rail, point.row, point.column, s, point.oy, point.oz, point.gated);
        if (!point.second) begin
          if (arrival[point.rail].size() == 0) begin
            fail("issue of a point that never arrived");
          end else begin
            point.arrival = arrival[point.rail].pop_front();
            if (int'(edge_count - point.arrival) > wait_worst) wait_worst = int'(edge_count - point.arrival);
          end
        end
        shift_seen[s.shift > 8 ? 8 : s.shift]++;
        if (!point.result.in_range) out_of_range_seen++;
        if (point.result.outlier) outliers_seen++;
        if (!point.gated && !point.result.in_range) ungated_out_of_range++;
        if (!point.gated && point.result.in_range
            && (point.result.e < 0 ? -point.result.e : point.result.e) > longint'(s.gate)) ungated_seen++;
        in_flight.push_back(point);
        if (edge_count - last_issue < issue_gap_least) issue_gap_least = int'(edge_count - last_issue);
        last_issue = edge_count;
      end

      // A point ends when its product sum is added
      if (u_resid.phase == 3'd1 && u_resid.valid2) begin
        point_t point;
        if (in_flight.size() == 0) begin
          fail("a point ends that was never issued");
        end else begin
          point = in_flight.pop_front();
          points_done++;
          if (dump != 0) begin
            $fdisplay(dump, "point %0d %0d %0d %0d  %0d %0d %0d %0d %0d %0d %0d  %0d %0d %0d  %0d %0d %0d %0d %0d %0d",
                      point.rail, point.second, point.row, point.column,
                      s16(point.settings.y0), s16(point.settings.dy), s16(point.settings.z0), s16(point.settings.dz),
                      s16(point.settings.origin), point.settings.shift, point.settings.gate, s16(point.oy), s16(point.oz),
                      point.gated,
                      point.seen.y, point.seen.z, point.seen.e, point.seen.g, point.seen.outlier, point.seen.in_range);
          end
          if (!point.second) begin
            int latency;
            latency = int'(edge_count - point.arrival);
            if (latency > latency_worst) latency_worst = latency;
            if (latency > 40) fail($sformatf("latency %0d", latency));
          end
        end
      end

      // The point of a rail arrives in this edge's cycle
      for (int rail = 0; rail < 2; rail++) begin
        if (point_valid[rail] && point_word[rail][31] && point_current[rail]) begin
          arrival[rail].push_back(edge_count - 1);
        end
        if (pass_read[rail] && !pass_grant[rail] && window_grant[rail]) window_conflicts++;
      end
    end
  end

  // Settings and profiles
  function automatic logic [15:0] pick(input logic [15:0] typical, input int extreme_percent);
    if ($urandom_range(99) >= extreme_percent) return typical;
    case ($urandom_range(5))
      0: return 16'h7FFF;
      1: return 16'h8000;
      2: return 16'h0000;
      3: return 16'hFFFF;
      4: return 16'h0001;
      default: return 16'($urandom);
    endcase
  endfunction

  int level [2] = '{-3584, -3584};

  function automatic settings_t random_settings(input int rail, input int shift, input int extreme_percent);
    settings_t s;
    int        origin;
    origin       = -int'($urandom_range(9000));
    s.shift      = 4'(shift);
    s.origin     = pick(16'(origin), extreme_percent);
    s.y0         = pick(16'(origin + int'($urandom_range(600)) - 150), extreme_percent);
    s.dy         = pick(16'(int'($urandom_range((16 << shift) / 512 + 2)) + 1), extreme_percent);
    s.z0         = pick(16'(level[rail] + int'($urandom_range(400)) - 200), extreme_percent);
    s.dz         = pick(16'(int'($urandom_range(4)) - 2), extreme_percent);
    s.gate       = pick(16'($urandom_range(1500)), extreme_percent);
    s.crown_low  = pick(16'(origin + int'($urandom_range(2000))), extreme_percent);
    s.crown_high = pick(16'(origin + 2000 + int'($urandom_range(4000))), extreme_percent);
    s.gauge_band = pick(16'($urandom_range(4000)), extreme_percent);
    return s;
  endfunction

  int dump = 0;
  settings_t bound [2];

  task automatic load_profile(input int rail, input int extreme_percent);
    int height;
    level[rail] = -3584 + int'($urandom_range(4000)) - 2000;
    height = level[rail];
    for (int i = 0; i < 512; i++) begin
      int next;
      next = height + int'($urandom_range(40)) - 20;
      profile_height[rail][i] = pick(16'(height), extreme_percent);
      profile_step[rail][i] = pick(16'(next - height), extreme_percent);
      height = next;
      if (dump != 0) $fdisplay(dump, "profile %0d %0d %0d %0d", rail, i, s16(profile_height[rail][i]), s16(profile_step[rail][i]));
      load_write[rail] <= 1'b1;
      load_index       <= 9'(i);
      load_data        <= {profile_height[rail][i], profile_step[rail][i]};
      @(posedge clk);
    end
    load_write[rail] <= 1'b0;
  endtask

  // Run one frame of a rail: tuser, 512 point words, frame end
  // With disable_at_end, the rail is disabled at once after the frame end, as rpe_config does for a
  // pending disable, and the last row's point, made valid, arrives 18 cycles later.
  task automatic run_frame(input int rail, input settings_t s, input int row_period, input int first_delay,
                           input int valid_percent, input bit void_frame, input bit disable_at_end = 1'b0);
    int buffer;
    bit enabled;
    enabled = enable[rail];
    ev_frame_start[rail] <= 1'b1;
    @(posedge clk);
    ev_frame_start[rail] <= 1'b0;
    frame_oy[rail] = offset_y_pred[rail];
    frame_oz[rail] = offset_z_pred[rail];
    // Reacquire in about a third of the frames, as the pose filter's latch gives it from this edge
    frame_reacquire[rail] = $urandom_range(2) == 0;
    reacquire[rail] <= frame_reacquire[rail];
    @(posedge clk);
    // New settings are in force from cycle 2
    previous[rail] = applied[rail];
    applied[rail] = s;
    frame_count[rail]++;
    buffer = (frame_count[rail] - 1) % 2;
    frame_settings[rail][buffer] = s;
    expect_n[rail] = 0;
    expect_g2[rail] = 0;
    expect_g1[rail] = 0;
    expect_gr[rail] = 0;
    expect_r1[rail] = 0;
    repeat (first_delay) @(posedge clk);
    // A later prediction is for the next frame
    offset_y_pred[rail] = pick(16'(int'($urandom_range(400)) - 200), 10);
    offset_z_pred[rail] = pick(16'(int'($urandom_range(400)) - 200), 10);
    for (int row = 0; row < 512; row++) begin
      logic [31:0] word;
      int column;
      // End the row a cycle ahead of its point
      ev_row_end[rail] <= 1'b1;
      if (row == 511 && disable_at_end) begin
        ev_frame_end[rail] <= 1'b1;
        @(posedge clk);
        ev_row_end[rail]   <= 1'b0;
        ev_frame_end[rail] <= 1'b0;
        enable[rail]       <= 1'b0;
        repeat (18) @(posedge clk);
      end else begin
        @(posedge clk);
        ev_row_end[rail] <= 1'b0;
      end
      column = ($urandom_range(9) == 0) ? int'(pick(16'($urandom), 100)) : int'($urandom_range(32767));
      word = {1'($urandom_range(99) < valid_percent || (row == 511 && disable_at_end)), 15'd0, 16'(column)};
      point_valid[rail] <= 1'b1;
      point_row[rail]   <= 9'(row);
      point_word[rail]  <= word;
      if (word[31] && enabled) begin
        result_t r;
        r = residual(rail, row, column, s, frame_oy[rail], frame_oz[rail], !frame_reacquire[rail]);
        if (r.outlier) begin
          word[30] = 1'b1;
        end else begin
          expect_n[rail]++;
          expect_g2[rail] += r.g * r.g;
          expect_g1[rail] += r.g;
          expect_gr[rail] += r.g * r.e;
          expect_r1[rail] += r.e;
        end
      end
      words[rail][buffer][row] = word;
      @(posedge clk);
      point_valid[rail] <= 1'b0;
      repeat (row_period - 2) @(posedge clk);
    end
    if (!disable_at_end) begin
      ev_frame_end[rail]  <= 1'b1;
      ev_frame_void[rail] <= void_frame;
      @(posedge clk);
      ev_frame_end[rail]  <= 1'b0;
      ev_frame_void[rail] <= 1'b0;
    end
  endtask

  // Compare a rail's first-pass sums and its buffer once its points are through
  task automatic check_first_pass(input int rail);
    int buffer;
    buffer = (frame_count[rail] - 1) % 2;
    expect_equal($sformatf("rail %0d n", rail), longint'(count[rail]), expect_n[rail]);
    expect_equal($sformatf("rail %0d G2", rail), longint'(signed'(sum_g2[rail])), expect_g2[rail]);
    expect_equal($sformatf("rail %0d G1", rail), longint'(signed'(sum_g[rail])), expect_g1[rail]);
    expect_equal($sformatf("rail %0d GR", rail), longint'(signed'(sum_gr[rail])), expect_gr[rail]);
    expect_equal($sformatf("rail %0d R1", rail), longint'(signed'(sum_r[rail])), expect_r1[rail]);
    for (int row = 0; row < 512; row++) begin
      logic [31:0] stored;
      if (rail == 0) begin
        stored = buffer == 0 ? g_memory[0].u_mem.u_point0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[row]
                             : g_memory[0].u_mem.u_point1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[row];
      end else begin
        stored = buffer == 0 ? g_memory[1].u_mem.u_point0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[row]
                             : g_memory[1].u_mem.u_point1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[row];
      end
      checks++;
      if (stored !== words[rail][buffer][row]) begin
        fail($sformatf("rail %0d buffer %0d row %0d holds %h, expected %h", rail, buffer, row, stored,
                       words[rail][buffer][row]));
      end
    end
  endtask

  // Expected second-pass sums of a rail's buffer
  task automatic expected_pass(input int rail, input int buffer, output longint vs, output longint vn,
                               output longint ls, output longint ln);
    settings_t s;
    s = frame_settings[rail][buffer];
    vs = 0;
    vn = 0;
    ls = 0;
    ln = 0;
    for (int row = 0; row < 512; row++) begin
      if (words[rail][buffer][row][31]) begin
        result_t r;
        longint gauge;
        r = residual(rail, row, int'(words[rail][buffer][row][15:0]), s, offset_y_est[rail], offset_z_est[rail], 1'b1);
        if (!r.outlier && r.y >= s16(s.crown_low) && r.y <= s16(s.crown_high)) begin
          vs += r.e;
          vn++;
        end
        gauge = r.z + 3584;
        if ((gauge < 0 ? -gauge : gauge) <= longint'(s.gauge_band)) begin
          ls += r.y;
          ln++;
        end
      end
    end
  endtask

  // Start a second pass and check its sums when it is done
  task automatic run_pass(input logic [1:0] rails, input int disable_rail_b_after, input bit zero_offsets = 1'b0);
    longint vs [2];
    longint vn [2];
    longint ls [2];
    longint ln [2];
    bit     runs [2];
    int     cycles;
    for (int rail = 0; rail < 2; rail++) begin
      offset_y_est[rail] = zero_offsets ? 16'd0 : pick(16'(int'($urandom_range(400)) - 200), 10);
      offset_z_est[rail] = zero_offsets ? 16'd0 : pick(16'(int'($urandom_range(400)) - 200), 10);
      pass_buffer[rail] = 1'((frame_count[rail] - 1) % 2);
      runs[rail] = rails[rail] && enable[rail];
      expected_pass(rail, pass_buffer[rail], vs[rail], vn[rail], ls[rail], ln[rail]);
    end
    pass_start <= 1'b1;
    pass_rails <= rails;
    @(posedge clk);
    pass_start <= 1'b0;
    cycles = 0;
    while (!pass_done) begin
      @(posedge clk);
      cycles++;
      // Change the applied settings of a rail whose pass runs, as an immediate disable does
      if (cycles == 50 && u_resid.running) begin
        applied[u_resid.pass_rail] = random_settings(u_resid.pass_rail, 3, 50);
      end
      if (disable_rail_b_after > 0 && cycles == disable_rail_b_after) begin
        enable[1] <= 1'b0;
        runs[1] = 1'b0;
      end
      if (cycles > 40000) begin
        fail("pass never ends");
        break;
      end
    end
    checks++;
    if (pass_busy[0] || pass_busy[1]) fail("pass busy after pass done");
    for (int rail = 0; rail < 2; rail++) begin
      if (!runs[rail]) begin
        vs[rail] = 0;
        vn[rail] = 0;
        ls[rail] = 0;
        ln[rail] = 0;
      end
      expect_equal($sformatf("rail %0d Vs", rail), longint'(signed'(crown_sum[rail])), vs[rail]);
      expect_equal($sformatf("rail %0d Vn", rail), longint'(crown_count[rail]), vn[rail]);
      expect_equal($sformatf("rail %0d Ls", rail), longint'(signed'(gauge_sum[rail])), ls[rail]);
      expect_equal($sformatf("rail %0d Ln", rail), longint'(gauge_count[rail]), ln[rail]);
    end
    $display("  pass of rails %b took %0d cycles, %0d and %0d crown points, %0d and %0d gauge points",
             rails, cycles, vn[0], vn[1], ln[0], ln[1]);
  endtask

  // Read the previous buffers at random, as the window generator does
  bit window_active = 0;
  always @(posedge clk) begin
    for (int rail = 0; rail < 2; rail++) begin
      if (!window_read[rail] || window_grant[rail]) begin
        window_read[rail]        <= window_active && $urandom_range(99) < 30;
        window_read_buffer[rail] <= !current_buffer[rail];
        window_read_row[rail]    <= 9'($urandom);
      end
    end
  end

  // Frames of both rails run in their own processes
  settings_t frame_next [2];
  int        frame_period;
  int        frame_delay [2];
  bit        frame_void [2];
  bit        frame_disable [2] = '{1'b0, 1'b0};
  bit        frame_go [2];
  bit        pass_go = 0;

  for (genvar rail = 0; rail < 2; rail++) begin : g_frames
    initial begin
      frame_go[rail] = 0;
      forever begin
        wait (frame_go[rail]);
        repeat (frame_delay[rail]) @(posedge clk);
        run_frame(rail, frame_next[rail], frame_period, 40, 85, frame_void[rail], frame_disable[rail]);
        frame_go[rail] = 0;
      end
    end
  end

  initial begin
    forever begin
      wait (pass_go);
      repeat (200) @(posedge clk);
      window_active = 1;
      run_pass_previous();
      window_active = 0;
      pass_go = 0;
    end
  end

  // Scenario
  task automatic frame_pair(input settings_t sa, input settings_t sb, input int period, input int skew,
                            input bit void_b, input bit pass_during = 1'b0, input bit zero_offsets = 1'b0);
    for (int rail = 0; rail < 2; rail++) begin
      offset_y_pred[rail] = zero_offsets ? 16'd0 : pick(16'(int'($urandom_range(400)) - 200), 10);
      offset_z_pred[rail] = zero_offsets ? 16'd0 : pick(16'(int'($urandom_range(400)) - 200), 10);
    end
    frame_next[0] = sa;
    frame_next[1] = sb;
    frame_period = period;
    frame_delay[0] = 0;
    frame_delay[1] = skew;
    frame_void[0] = 1'b0;
    frame_void[1] = void_b;
    frame_go[0] = 1;
    frame_go[1] = 1;
    pass_go = pass_during;
    @(posedge clk);
    wait (!frame_go[0] && !frame_go[1] && !pass_go);
    repeat (60) @(posedge clk);
    check_first_pass(0);
    check_first_pass(1);
  endtask

  initial begin
    for (int rail = 0; rail < 2; rail++) begin
      enable[rail] = 1'b0;
      ev_frame_start[rail] = 1'b0;
      ev_frame_end[rail] = 1'b0;
      ev_frame_void[rail] = 1'b0;
      ev_row_end[rail] = 1'b0;
      ev_short_row[rail] = 1'b0;
      point_valid[rail] = 1'b0;
      point_row[rail] = '0;
      point_word[rail] = '0;
      window_read[rail] = 1'b0;
      window_read_buffer[rail] = 1'b0;
      window_read_row[rail] = '0;
      load_write[rail] = 1'b0;
      applied[rail] = random_settings(rail, 4, 0);
      previous[rail] = applied[rail];
      offset_y_pred[rail] = '0;
      offset_z_pred[rail] = '0;
      offset_y_est[rail] = '0;
      offset_z_est[rail] = '0;
      reacquire[rail] = 1'b0;
      frame_reacquire[rail] = 1'b0;
      pass_buffer[rail] = 1'b0;
      frame_count[rail] = 0;
    end
    pass_start = 1'b0;
    pass_rails = 2'b00;
    load_index = '0;
    load_data = '0;
    for (int s = 0; s < 9; s++) shift_seen[s] = 0;
    begin
      string dump_name;
      if ($value$plusargs("dump=%s", dump_name)) dump = $fopen(dump_name, "w");
    end
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    $display("profile loads");
    load_profile(0, 0);
    load_profile(1, 0);
    enable[0] = 1'b1;
    enable[1] = 1'b1;

    $display("frames at the row rate, pass before the next frame");
    frame_pair(random_settings(0, 4, 0), random_settings(1, 4, 0), 64, 17, 1'b0);
    window_active = 1;
    run_pass(2'b11, 0);
    window_active = 0;

    $display("pitch shifts 0 and 8, points every 32 cycles on both rails at once");
    frame_pair(random_settings(0, 0, 0), random_settings(1, 8, 0), 32, 0, 1'b0);

    $display("next frames with a pass running during them, window reads competing");
    frame_pair(random_settings(0, 2, 0), random_settings(1, 6, 0), 32, 3, 1'b0, 1'b1);

    $display("saturation edges");
    load_profile(0, 40);
    load_profile(1, 40);
    for (int round = 0; round < 4; round++) begin
      frame_pair(random_settings(0, $urandom_range(8), 60), random_settings(1, $urandom_range(8), 60), 32,
                 $urandom_range(30), 1'b0);
      run_pass(2'($urandom_range(1, 3)), 0);
    end

    $display("gauge band, crown region and outlier gate at their bounds");
    begin
      for (int rail = 0; rail < 2; rail++) begin
        bound[rail] = random_settings(rail, 4, 0);
        bound[rail].dz = 16'd0;
        bound[rail].dy = 16'd1;
        bound[rail].gauge_band = 16'd700;
        bound[rail].z0 = 16'(rail == 0 ? -3584 + 700 : -3584 - 700);
        bound[rail].crown_low = 16'(s16(bound[rail].y0) + 100);
        bound[rail].crown_high = 16'(s16(bound[rail].y0) + 101);
        bound[rail].gate = 16'hFFFF;
      end
      frame_pair(bound[0], bound[1], 32, 0, 1'b0, 1'b0, 1'b1);
      run_pass(2'b11, 0, 1'b1);
    end

    $display("rail B disabled before its pass");
    load_profile(0, 0);
    load_profile(1, 0);
    frame_pair(random_settings(0, 5, 0), random_settings(1, 3, 0), 64, 100, 1'b0);
    run_pass(2'b11, 30);
    enable[1] <= 1'b1;
    repeat (4) @(posedge clk);

    // The last row's point belongs to its enabled frame, whatever the rail's enable is on arrival
    $display("rail B disabled at its frame end with the last row's point on its way");
    frame_disable[1] = 1'b1;
    frame_pair(random_settings(0, 4, 0), random_settings(1, 4, 0), 64, 9, 1'b0);
    frame_disable[1] = 1'b0;
    run_pass(2'b11, 0);
    enable[1] <= 1'b1;
    repeat (4) @(posedge clk);

    $display("pass of no rail and of rail B alone");
    run_pass(2'b00, 0);
    frame_pair(random_settings(0, 1, 0), random_settings(1, 7, 0), 32, 5, 1'b0);
    run_pass(2'b10, 0);

    $display("%0d points, %0d second-pass points, %0d outliers, %0d out of range", points_done, second_points,
             outliers_seen, out_of_range_seen);
    $display("reacquiring frames: %0d in-range points beyond the gate taken, %0d out of range", ungated_seen,
             ungated_out_of_range);
    $display("pitch shifts seen: %p", shift_seen);
    $display("worst first-pass latency %0d cycles (wait %0d), least issue gap %0d, window conflicts %0d",
             latency_worst, wait_worst, issue_gap_least, window_conflicts);
    if (issue_gap_least < 8) fail("issue gap below 8 cycles");
    if (shift_seen[0] == 0 || shift_seen[8] == 0) fail("pitch shifts 0 and 8 not both seen");
    if (out_of_range_seen == 0 || outliers_seen == 0) fail("no outlier or out-of-range point");
    if (ungated_seen == 0 || ungated_out_of_range == 0) fail("no reacquiring frame took a point beyond the gate or met one out of range");
    if (window_conflicts == 0) fail("no window read delayed a pass read");
    if (in_flight.size() != 0) fail("points left in flight");
    $display("%0d checks", checks);
    if (dump != 0) $fclose(dump);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
    end
    $finish;
  end

  // Second pass of the frame before the current one, started after the rails' next tuser
  task automatic run_pass_previous();
    longint vs [2];
    longint vn [2];
    longint ls [2];
    longint ln [2];
    int     cycles;
    // Wait for both rails to have started their next frame
    wait (frame_count[0] >= 3 && frame_count[1] >= 3);
    for (int rail = 0; rail < 2; rail++) begin
      offset_y_est[rail] = pick(16'(int'($urandom_range(400)) - 200), 10);
      offset_z_est[rail] = pick(16'(int'($urandom_range(400)) - 200), 10);
      pass_buffer[rail] = 1'((frame_count[rail] - 2) % 2);
      expected_pass(rail, pass_buffer[rail], vs[rail], vn[rail], ls[rail], ln[rail]);
    end
    pass_start <= 1'b1;
    pass_rails <= 2'b11;
    @(posedge clk);
    pass_start <= 1'b0;
    cycles = 0;
    while (!pass_done) begin
      @(posedge clk);
      cycles++;
    end
    for (int rail = 0; rail < 2; rail++) begin
      expect_equal($sformatf("rail %0d Vs", rail), longint'(signed'(crown_sum[rail])), vs[rail]);
      expect_equal($sformatf("rail %0d Vn", rail), longint'(crown_count[rail]), vn[rail]);
      expect_equal($sformatf("rail %0d Ls", rail), longint'(signed'(gauge_sum[rail])), ls[rail]);
      expect_equal($sformatf("rail %0d Ln", rail), longint'(gauge_count[rail]), ln[rail]);
    end
    $display("  pass during the next frames took %0d cycles", cycles);
  endtask

endmodule
