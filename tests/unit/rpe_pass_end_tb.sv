// Second pass ended by a tuser, at its boundary
`timescale 1ns/1ps

module rpe_pass_end_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #4.237 clk = ~clk;

  // Rail-side stimulus
  logic        enable [2];
  logic        ev_frame_start [2];
  logic        ev_frame_end [2];
  logic        ev_row_end [2];
  logic        point_valid [2];
  logic [8:0]  point_row [2];
  logic [31:0] point_word [2];
  logic        load_write [2];
  logic [8:0]  load_index;
  logic [31:0] load_data;

  // Connections
  logic        current_buffer [2];
  logic        point_current [2];
  logic        reacquire [2];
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
  logic [15:0] offset_y_pred [2];
  logic [15:0] offset_z_pred [2];
  logic [15:0] offset_y_est [2];
  logic [15:0] offset_z_est [2];
  logic        pass_start;
  logic [1:0]  pass_rails;
  logic        pass_buffer [2];
  logic        frame_record_valid;
  logic [255:0] frame_record_data;

  // Settings of both rails: every point in range, on the gauge line and not an outlier
  localparam logic [15:0] Y0 = 16'(-8000);
  localparam logic [15:0] DY = 16'd20;
  localparam logic [15:0] Z0 = 16'(-3584);
  localparam logic [15:0] DZ = 16'd0;
  localparam logic [15:0] ORIGIN = 16'(-8192);
  localparam logic [3:0]  SHIFT = 4'd6;
  localparam logic [15:0] GATE = 16'h7FFF;
  localparam logic [15:0] CROWN_LOW = 16'(-8000);
  localparam logic [15:0] CROWN_HIGH = 16'd0;
  localparam logic [15:0] BAND = 16'd512;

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
      .ev_frame_void     (1'b0),
      .ev_row_end        (ev_row_end[rail]),
      .ev_short_row      (1'b0),
      .point_valid       (point_valid[rail]),
      .point_row         (point_row[rail]),
      .point_word        (point_word[rail]),
      .outlier_write     (outlier_write[rail]),
      .outlier_row       (outlier_row[rail]),
      .outlier_buffer    (outlier_buffer[rail]),
      .window_read       (1'b0),
      .window_read_buffer(1'b0),
      .window_read_row   (9'd0),
      .window_grant      (),
      .window_data_valid (),
      .window_data       (),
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
      .record_valid      (),
      .record_data       ()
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
    .applied_y0_a           (Y0),
    .applied_dy_a           (DY),
    .applied_z0_a           (Z0),
    .applied_dz_a           (DZ),
    .applied_origin_a       (ORIGIN),
    .applied_pitch_shift_a  (SHIFT),
    .applied_outlier_gate_a (GATE),
    .applied_crown_low_a    (CROWN_LOW),
    .applied_crown_high_a   (CROWN_HIGH),
    .applied_gauge_band_a   (BAND),
    .applied_y0_b           (Y0),
    .applied_dy_b           (DY),
    .applied_z0_b           (Z0),
    .applied_dz_b           (DZ),
    .applied_origin_b       (ORIGIN),
    .applied_pitch_shift_b  (SHIFT),
    .applied_outlier_gate_b (GATE),
    .applied_crown_low_b    (CROWN_LOW),
    .applied_crown_high_b   (CROWN_HIGH),
    .applied_gauge_band_b   (BAND),
    .previous_y0_a          (Y0),
    .previous_dy_a          (DY),
    .previous_z0_a          (Z0),
    .previous_dz_a          (DZ),
    .previous_origin_a      (ORIGIN),
    .previous_pitch_shift_a (SHIFT),
    .previous_outlier_gate_a(GATE),
    .previous_crown_low_a   (CROWN_LOW),
    .previous_crown_high_a  (CROWN_HIGH),
    .previous_gauge_band_a  (BAND),
    .previous_y0_b          (Y0),
    .previous_dy_b          (DY),
    .previous_z0_b          (Z0),
    .previous_dz_b          (DZ),
    .previous_origin_b      (ORIGIN),
    .previous_pitch_shift_b (SHIFT),
    .previous_outlier_gate_b(GATE),
    .previous_crown_low_b   (CROWN_LOW),
    .previous_crown_high_b  (CROWN_HIGH),
    .previous_gauge_band_b  (BAND),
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

  rpe_pose_filter u_pose (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .enable_a           (enable[0]),
    .enable_b           (enable[1]),
    .ev_frame_start_a   (ev_frame_start[0]),
    .ev_frame_start_b   (ev_frame_start[1]),
    .ev_frame_end_a     (ev_frame_end[0]),
    .ev_frame_end_b     (ev_frame_end[1]),
    .ev_frame_void_a    (1'b0),
    .ev_frame_void_b    (1'b0),
    .written_a          (written[0]),
    .written_b          (written[1]),
    .current_buffer_a   (current_buffer[0]),
    .current_buffer_b   (current_buffer[1]),
    .count_a            (count[0]),
    .sum_g2_a           (sum_g2[0]),
    .sum_g_a            (sum_g[0]),
    .sum_gr_a           (sum_gr[0]),
    .sum_r_a            (sum_r[0]),
    .count_b            (count[1]),
    .sum_g2_b           (sum_g2[1]),
    .sum_g_b            (sum_g[1]),
    .sum_gr_b           (sum_gr[1]),
    .sum_r_b            (sum_r[1]),
    .minimum_points     (10'd1023),
    .open_count         (8'd3),
    .minimum_pivot      (32'd655),
    .measurement_noise  (32'd1311),
    .offset_noise       (32'd655),
    .rate_noise         (32'd328),
    .gauge_base         (32'h059B_0000),
    .rate_change_0      (32'd0),
    .rate_change_1      (32'd0),
    .rate_change_2      (32'd0),
    .vertical_reference (32'd0),
    .columns_per_mm_a   (16'd3277),
    .columns_per_mm_b   (16'd3277),
    .gauge_design_a     (16'd9190),
    .gauge_design_b     (16'd9190),
    .offset_y_pred_a    (offset_y_pred[0]),
    .offset_z_pred_a    (offset_z_pred[0]),
    .offset_y_est_a     (offset_y_est[0]),
    .offset_z_est_a     (offset_z_est[0]),
    .offset_y_pred_b    (offset_y_pred[1]),
    .offset_z_pred_b    (offset_z_pred[1]),
    .offset_y_est_b     (offset_y_est[1]),
    .offset_z_est_b     (offset_z_est[1]),
    .reacquire_a        (reacquire[0]),
    .reacquire_b        (reacquire[1]),
    .shift_a            (),
    .shift_b            (),
    .windows_forced_open(),
    .update_done        (),
    .present            (),
    .update_number      (),
    .update_status      (),
    .pass_start         (pass_start),
    .pass_rails         (pass_rails),
    .pass_buffer_a      (pass_buffer[0]),
    .pass_buffer_b      (pass_buffer[1]),
    .pass_done          (pass_done),
    .pass_busy_a        (pass_busy[0]),
    .pass_busy_b        (pass_busy[1]),
    .crown_sum_a        (crown_sum[0]),
    .crown_count_a      (crown_count[0]),
    .gauge_sum_a        (gauge_sum[0]),
    .gauge_count_a      (gauge_count[0]),
    .crown_sum_b        (crown_sum[1]),
    .crown_count_b      (crown_count[1]),
    .gauge_sum_b        (gauge_sum[1]),
    .gauge_count_b      (gauge_count[1]),
    .frame_record_valid (frame_record_valid),
    .frame_record_data  (frame_record_data),
    .pose_x0            (),
    .pose_x1            (),
    .pose_x2            ()
  );

  // Checks
  int errors = 0;
  int checks = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 30) $display("ERROR %s", message);
    end
  endtask

  // Frame record fields that a cut pass of rail k clears: wear valid bits, gauge valid bit,
  // gauge, the rail's wear fields and its crown count
  function automatic logic [255:0] cut_fields(input int rail);
    logic [255:0] mask;
    mask = '0;
    mask[32 + 9] = 1'b1;
    mask[127:96] = '1;
    if (rail == 0) begin
      mask[32 + 5] = 1'b1;
      mask[32 + 6] = 1'b1;
      mask[191:160] = '1;
      mask[192 + 25:192 + 16] = '1;
    end else begin
      mask[32 + 7] = 1'b1;
      mask[32 + 8] = 1'b1;
      mask[159:128] = '1;
      mask[192 + 9:192] = '1;
    end
    return mask;
  endfunction

  // The update number differs from one update to the next
  localparam logic [255:0] UPDATE_NUMBER = 256'hFFFF << 44;

  // Load a flat design profile and write every row of a frame on both rails
  task automatic fill_frame();
    for (int rail = 0; rail < 2; rail++) ev_frame_start[rail] <= 1'b1;
    @(posedge clk);
    for (int rail = 0; rail < 2; rail++) ev_frame_start[rail] <= 1'b0;
    for (int row = 0; row < 512; row++) begin
      repeat (30) @(posedge clk);
      for (int rail = 0; rail < 2; rail++) ev_row_end[rail] <= 1'b1;
      @(posedge clk);
      for (int rail = 0; rail < 2; rail++) ev_row_end[rail] <= 1'b0;
      @(posedge clk);
      for (int rail = 0; rail < 2; rail++) begin
        point_valid[rail] <= 1'b1;
        point_row[rail]   <= 9'(row);
        point_word[rail]  <= 32'h8000_0000 | 32'(100 + row);
      end
      @(posedge clk);
      for (int rail = 0; rail < 2; rail++) point_valid[rail] <= 1'b0;
    end
    repeat (100) @(posedge clk);
    for (int rail = 0; rail < 2; rail++) ev_frame_end[rail] <= 1'b1;
    @(posedge clk);
    for (int rail = 0; rail < 2; rail++) ev_frame_end[rail] <= 1'b0;
    wait (frame_record_valid);
    @(posedge clk);
  endtask

  // One update of an empty frame on both rails, whose passes read the buffers that fill_frame
  // wrote. Rail cut starts its next frame at cycle next and the one after it, in the pass's
  // buffer, at cycle again, both counted from the frame end (-1 for none). Each cycle's busy
  // flags, reads, pass_rails and pass_start are traced, and the frame record is returned.
  bit           trace_busy [2][$];
  bit           trace_read [2][$];
  logic [1:0]   trace_rails [$];
  int           pass_start_cycle;
  int           update_start_cycle;
  logic [255:0] record;

  task automatic update(input int cut, input int next, input int again);
    int cycle;
    for (int rail = 0; rail < 2; rail++) begin
      trace_busy[rail].delete();
      trace_read[rail].delete();
    end
    trace_rails.delete();
    pass_start_cycle = -1;
    update_start_cycle = -1;

    // Drive the events at the falling edge, so that the rising edge that ends a cycle samples
    // the event of that cycle
    @(negedge clk);
    for (int rail = 0; rail < 2; rail++) ev_frame_start[rail] = 1'b1;
    @(negedge clk);
    for (int rail = 0; rail < 2; rail++) ev_frame_start[rail] = 1'b0;
    repeat (100) @(negedge clk);

    // End the frames at a fixed phase of the residual unit, in cycle 0
    while (u_resid.phase != 3'd5) @(negedge clk);
    cycle = 0;
    forever begin
      for (int rail = 0; rail < 2; rail++) begin
        trace_busy[rail].push_back(pass_busy[rail]);
        trace_read[rail].push_back(pass_read[rail]);
        ev_frame_end[rail] = cycle == 0;
      end
      trace_rails.push_back(pass_rails);
      if (pass_start && pass_start_cycle < 0) pass_start_cycle = cycle;
      if (u_pose.start && update_start_cycle < 0) update_start_cycle = cycle;
      ev_frame_start[cut] = cycle == next || cycle == again;
      if (frame_record_valid) begin
        record = frame_record_data;
        break;
      end
      if (cycle > 30000) begin
        check(1'b0, "no frame record");
        break;
      end
      @(negedge clk);
      cycle++;
    end
    @(negedge clk);
    ev_frame_start[cut] = 1'b0;
    repeat (20) @(negedge clk);
  endtask

  // Cycle of the cut rail's frame N+1, after the update has started and latched its buffers
  localparam int NEXT_FRAME = 120;

  // Reference update without the second tuser
  bit           reference_busy [2][$];
  bit           reference_read [2][$];
  logic [1:0]   reference_rails [$];
  int           reference_start;
  logic [255:0] reference_record;

  task automatic reference(input int cut);
    update(cut, NEXT_FRAME, -1);
    reference_busy = trace_busy;
    reference_read = trace_read;
    reference_rails = trace_rails;
    reference_start = pass_start_cycle;
    reference_record = record;
    check(update_start_cycle >= 0 && update_start_cycle < NEXT_FRAME && reference_start > NEXT_FRAME + 20,
          $sformatf("update start at cycle %0d and pass_start at %0d do not enclose frame N+1 at %0d",
                    update_start_cycle, reference_start, NEXT_FRAME));
    check(reference_rails[reference_start + 2] == 2'b11, "reference update without both passes");
    check(reference_record[32 + 9] && reference_record[32 + 5] && reference_record[32 + 7],
          "reference frame record without valid figures");
  endtask

  // Cut rail cut's pass by a frame start in the cycle again of the reference's timing, and check
  // the outcome that the specification gives for that cycle
  int ended_count = 0;
  int kept_count = 0;

  task automatic cut_pass(input int cut, input int again, input string where);
    bit           ended;
    int           last_read;
    logic [255:0] mask;
    string        name;
    name = $sformatf("rail %s, tuser %s (cycle %0d, pass_start at %0d)", cut != 0 ? "B" : "A", where,
                     again, reference_start);
    update(cut, NEXT_FRAME, again);
    check(pass_start_cycle == reference_start, {name, ": pass_start moved"});

    // A pass is pending from the update's start and busy from the cycle after pass_start
    ended = again <= reference_start || reference_busy[cut][again];

    // Every cycle up to the frame start reads as in the reference
    for (int cycle = 0; cycle < again && cycle < reference_read[cut].size(); cycle++) begin
      check(trace_read[cut][cycle] == reference_read[cut][cycle] && trace_busy[cut][cycle] == reference_busy[cut][cycle],
            $sformatf("%s: cycle %0d differs from the reference before the tuser", name, cycle));
    end

    if (ended) begin
      ended_count++;
      last_read = -1;
      for (int cycle = again + 1; cycle < trace_read[cut].size(); cycle++) begin
        if (trace_read[cut][cycle]) last_read = cycle;
      end
      check(last_read < 0, $sformatf("%s: read issued at cycle %0d, after the frame start", name, last_read));
      // Before pass_start the bit is left out when pass_rails is loaded
      check(trace_rails[(again > reference_start ? again : reference_start) + 1][cut] == 1'b0,
            $sformatf("%s: pass_rails bit still set after the frame start", name));
      mask = cut_fields(cut);
      check(((record ^ reference_record) & ~mask & ~UPDATE_NUMBER) == '0 && (record & mask) == '0,
            $sformatf("%s: frame record %h, expected the reference %h with rail %0d's second-pass figures cleared",
                      name, record, reference_record, cut));
    end else begin
      kept_count++;
      for (int cycle = 0; cycle < trace_read[cut].size() || cycle < reference_read[cut].size(); cycle++) begin
        check(cycle < trace_read[cut].size() && cycle < reference_read[cut].size()
              && trace_read[cut][cycle] == reference_read[cut][cycle],
              $sformatf("%s: read of cycle %0d differs from the reference", name, cycle));
      end
      check(((record ^ reference_record) & ~UPDATE_NUMBER) == '0,
            $sformatf("%s: frame record %h, expected the reference %h", name, record, reference_record));
    end
    $display("  %s: %s", name, ended ? "ended" : "kept");
  endtask

  // Cycles of the reference's pass of a rail: first and last read, and the first cycle in which
  // the busy flag is clear again
  function automatic int first_read(input int rail);
    for (int cycle = 0; cycle < reference_read[rail].size(); cycle++) if (reference_read[rail][cycle]) return cycle;
    return -1;
  endfunction

  function automatic int last_read(input int rail);
    for (int cycle = reference_read[rail].size() - 1; cycle >= 0; cycle--) if (reference_read[rail][cycle]) return cycle;
    return -1;
  endfunction

  function automatic int busy_end(input int rail);
    for (int cycle = first_read(rail); cycle < reference_busy[rail].size(); cycle++) if (!reference_busy[rail][cycle]) return cycle;
    return -1;
  endfunction

  initial begin
    for (int rail = 0; rail < 2; rail++) begin
      enable[rail] = 1'b1;
      ev_frame_start[rail] = 1'b0;
      ev_frame_end[rail] = 1'b0;
      ev_row_end[rail] = 1'b0;
      point_valid[rail] = 1'b0;
      point_row[rail] = '0;
      point_word[rail] = '0;
      load_write[rail] = 1'b0;
    end
    load_index = '0;
    load_data = '0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    $display("profile loads and both buffers of each rail filled");
    for (int index = 0; index < 512; index++) begin
      load_write[0] <= 1'b1;
      load_write[1] <= 1'b1;
      load_index <= 9'(index);
      load_data <= '0;
      @(posedge clk);
    end
    load_write[0] <= 1'b0;
    load_write[1] <= 1'b0;
    fill_frame();
    fill_frame();

    for (int cut = 0; cut < 2; cut++) begin
      int points [$];
      string names [$];
      $display("rail %s's pass cut by the tuser of its frame N+2", cut != 0 ? "B" : "A");
      reference(cut);
      $display("  pass_start at cycle %0d, rail %s reads from %0d to %0d, busy until %0d", reference_start,
               cut != 0 ? "B" : "A", first_read(cut), last_read(cut), busy_end(cut));
      points = '{(NEXT_FRAME + reference_start) / 2, reference_start, reference_start + 1, first_read(cut) - 1,
                 first_read(cut), (first_read(cut) + last_read(cut)) / 2, last_read(cut) - 1, last_read(cut),
                 last_read(cut) + 1, busy_end(cut) - 2, busy_end(cut) - 1, busy_end(cut), busy_end(cut) + 1,
                 busy_end(cut) + 200};
      names = '{"in the pose program", "with pass_start", "after pass_start", "before the first read",
                "at the first read", "mid-pass", "before the last read", "at the last read", "after the last read",
                "two cycles before the busy flag clears", "in the last busy cycle", "as the busy flag clears",
                "after the busy flag clears", "well after the pass"};
      if (cut == 1) begin
        points.push_back((first_read(0) + last_read(0)) / 2);
        names.push_back("while rail A's pass runs");
      end
      foreach (points[index]) cut_pass(cut, points[index], names[index]);
    end

    check(ended_count > 0 && kept_count > 0, "no pass both ended and kept");
    $display("%0d passes ended, %0d kept, %0d checks", ended_count, kept_count, checks);
    if (errors == 0) $display("1 passed, 0 failed");
    else $display("0 passed, 1 failed");
    $finish;
  end

endmodule
