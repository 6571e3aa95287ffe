// Pose filter testbench
`timescale 1ns/1ps

module rpe_pose_filter_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #4.237 clk = ~clk;

  int passed = 0;
  int failed = 0;
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Rails
  logic        enable [2];
  logic        frame_start [2];
  logic        frame_end [2];
  logic        frame_void [2];
  logic [1:0]  written [2];
  logic        current_buffer [2];

  // First-pass sums
  logic [9:0]  count [2];
  logic [41:0] sum_g2 [2];
  logic [25:0] sum_g [2];
  logic [41:0] sum_gr [2];
  logic [25:0] sum_r [2];

  // Settings and sample
  logic [9:0]  minimum_points = '0;
  logic [7:0]  open_count = '0;
  logic [31:0] minimum_pivot = '0;
  logic [31:0] measurement_noise = '0;
  logic [31:0] offset_noise = '0;
  logic [31:0] rate_noise = '0;
  logic [31:0] gauge_base = '0;
  logic [31:0] rate_change [3];
  logic [31:0] vertical_reference = '0;
  logic [15:0] columns_per_mm [2];
  logic [15:0] gauge_design [2];

  // Second-pass sums
  logic        pass_done = 1'b0;
  logic [24:0] crown_sum [2];
  logic [9:0]  crown_count [2];
  logic [24:0] gauge_sum [2];
  logic [9:0]  gauge_count [2];

  // Outputs
  logic [15:0]  offset_y_pred [2];
  logic [15:0]  offset_z_pred [2];
  logic [15:0]  offset_y_est [2];
  logic [15:0]  offset_z_est [2];
  logic [15:0]  shift [2];
  logic         windows_forced_open;
  logic         reacquire [2];
  logic         update_done;
  logic [1:0]   present;
  logic [15:0]  update_number;
  logic [11:0]  update_status;
  logic         pass_start;
  logic [1:0]   pass_rails;
  logic         pass_buffer [2];
  logic         frame_record_valid;
  logic [255:0] frame_record_data;
  logic [31:0]  pose_x [3];

  rpe_pose_filter u_dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .enable_a           (enable[0]),
    .enable_b           (enable[1]),
    .ev_frame_start_a   (frame_start[0]),
    .ev_frame_start_b   (frame_start[1]),
    .ev_frame_end_a     (frame_end[0]),
    .ev_frame_end_b     (frame_end[1]),
    .ev_frame_void_a    (frame_void[0]),
    .ev_frame_void_b    (frame_void[1]),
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
    .minimum_points     (minimum_points),
    .open_count         (open_count),
    .minimum_pivot      (minimum_pivot),
    .measurement_noise  (measurement_noise),
    .offset_noise       (offset_noise),
    .rate_noise         (rate_noise),
    .gauge_base         (gauge_base),
    .rate_change_0      (rate_change[0]),
    .rate_change_1      (rate_change[1]),
    .rate_change_2      (rate_change[2]),
    .vertical_reference (vertical_reference),
    .columns_per_mm_a   (columns_per_mm[0]),
    .columns_per_mm_b   (columns_per_mm[1]),
    .gauge_design_a     (gauge_design[0]),
    .gauge_design_b     (gauge_design[1]),
    .offset_y_pred_a    (offset_y_pred[0]),
    .offset_z_pred_a    (offset_z_pred[0]),
    .offset_y_est_a     (offset_y_est[0]),
    .offset_z_est_a     (offset_z_est[0]),
    .offset_y_pred_b    (offset_y_pred[1]),
    .offset_z_pred_b    (offset_z_pred[1]),
    .offset_y_est_b     (offset_y_est[1]),
    .offset_z_est_b     (offset_z_est[1]),
    .shift_a            (shift[0]),
    .shift_b            (shift[1]),
    .windows_forced_open(windows_forced_open),
    .reacquire_a        (reacquire[0]),
    .reacquire_b        (reacquire[1]),
    .update_done        (update_done),
    .present            (present),
    .update_number      (update_number),
    .update_status      (update_status),
    .pass_start         (pass_start),
    .pass_rails         (pass_rails),
    .pass_buffer_a      (pass_buffer[0]),
    .pass_buffer_b      (pass_buffer[1]),
    .pass_done          (pass_done),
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
    .pose_x0            (pose_x[0]),
    .pose_x1            (pose_x[1]),
    .pose_x2            (pose_x[2])
  );

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed < 40) begin
        $display("FAIL at cycle %0d: %s", cycle, what);
      end
    end
  endtask

  // Update starts and their lengths
  longint start_cycle = -1;
  longint longest_update = 0;
  int     updates_started = 0;

  always @(posedge clk) begin
    if (rst_n && u_dut.start) begin
      start_cycle <= cycle;
      updates_started <= updates_started + 1;
    end
    if (rst_n && update_done && (cycle - start_cycle > longest_update)) begin
      longest_update <= cycle - start_cycle;
    end
  end

  // Answer every pass start with a pass done, as the residual unit does
  int pass_delay = 40;

  always @(posedge clk) begin
    if (pass_start) begin
      fork
        begin
          repeat (pass_delay) @(posedge clk);
          pass_done <= 1'b1;
          @(posedge clk);
          pass_done <= 1'b0;
        end
      join_none
    end
  end

  task automatic pulse_start(input int rail);
    frame_start[rail] <= 1'b1;
    @(posedge clk);
    frame_start[rail] <= 1'b0;
  endtask

  task automatic pulse_end(input int rail, input bit is_void);
    frame_end[rail] <= 1'b1;
    frame_void[rail] <= is_void;
    @(posedge clk);
    frame_end[rail] <= 1'b0;
    frame_void[rail] <= 1'b0;
  endtask

  task automatic wait_update(output longint done_cycle, input int limit);
    int waited;
    waited = 0;
    while (!update_done && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    done_cycle = update_done ? cycle : -1;
  endtask

  task automatic wait_record(input int limit);
    int waited;
    waited = 0;
    while (!frame_record_valid && waited < limit) begin
      @(posedge clk);
      waited++;
    end
  endtask

  task automatic reset_block();
    rst_n <= 1'b0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);
  endtask

  // Replay the model's updates
  task automatic replay(input string path);
    int file;
    int index;
    logic        present_in [2];
    logic [9:0]  n_in [2];
    logic [41:0] g2_in [2];
    logic [25:0] g1_in [2];
    logic [41:0] gr_in [2];
    logic [25:0] r1_in [2];
    logic [24:0] crown_sum_in [2];
    logic [9:0]  crown_count_in [2];
    logic [24:0] gauge_sum_in [2];
    logic [9:0]  gauge_count_in [2];
    logic [11:0] status_expected;
    logic [31:0] x_expected [3];
    logic [15:0] offsets_expected [8];
    logic [15:0] shift_expected [2];
    logic        forced_expected;
    logic [63:0] record_expected [4];
    longint      done_cycle;
    logic        reacquire_expected;
    int          reacquired;
    file = $fopen(path, "r");
    if (file == 0) begin
      failed++;
      $display("FAIL: cannot read %s", path);
      return;
    end
    index = 0;
    reacquire_expected = 1'b0;
    reacquired = 0;
    while (!$feof(file)) begin
      int fields;
      bit rail_disabled [2];
      fields = $fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
        present_in[0], present_in[1],
        n_in[0], g2_in[0], g1_in[0], gr_in[0], r1_in[0],
        n_in[1], g2_in[1], g1_in[1], gr_in[1], r1_in[1],
        minimum_points, open_count, minimum_pivot, measurement_noise, offset_noise, rate_noise,
        gauge_base, rate_change[0], rate_change[1], rate_change[2], vertical_reference,
        columns_per_mm[0], columns_per_mm[1], gauge_design[0], gauge_design[1],
        crown_sum_in[0], crown_count_in[0], gauge_sum_in[0], gauge_count_in[0],
        crown_sum_in[1], crown_count_in[1], gauge_sum_in[1], gauge_count_in[1],
        status_expected, x_expected[0], x_expected[1], x_expected[2],
        offsets_expected[0], offsets_expected[1], offsets_expected[2], offsets_expected[3],
        offsets_expected[4], offsets_expected[5], offsets_expected[6], offsets_expected[7],
        shift_expected[0], shift_expected[1], forced_expected,
        record_expected[0], record_expected[1], record_expected[2], record_expected[3]);
      if (fields != 54) begin
        break;
      end

      // Sums of an absent rail are garbage that must not count
      for (int rail = 0; rail < 2; rail++) begin
        rail_disabled[rail] = !present_in[rail] && ($urandom_range(0, 1) == 1);
        enable[rail] <= !rail_disabled[rail];
        count[rail] <= present_in[rail] ? n_in[rail] : 10'($urandom());
        sum_g2[rail] <= present_in[rail] ? g2_in[rail] : {$urandom(), 10'($urandom())};
        sum_g[rail] <= present_in[rail] ? g1_in[rail] : 26'($urandom());
        sum_gr[rail] <= present_in[rail] ? gr_in[rail] : {$urandom(), 10'($urandom())};
        sum_r[rail] <= present_in[rail] ? r1_in[rail] : 26'($urandom());
        crown_sum[rail] <= 25'($urandom());
        crown_count[rail] <= 10'($urandom());
        gauge_sum[rail] <= 25'($urandom());
        gauge_count[rail] <= 10'($urandom());
        current_buffer[rail] <= 1'($urandom());
        written[rail] <= 2'b11;
      end
      pass_delay = $urandom_range(5, 400);

      // Frames of both rails, ended only on the present ones
      fork
        pulse_start(0);
        pulse_start(1);
      join
      repeat ($urandom_range(20, 100)) @(posedge clk);

      // Check reacquisition, latched at the frame start from the update before
      check(reacquire[0] == reacquire_expected && reacquire[1] == reacquire_expected,
            $sformatf("update %0d reacquire %b%b, expected %b", index, reacquire[1], reacquire[0],
                      reacquire_expected));
      if (reacquire_expected) reacquired++;
      if (present_in[0] && present_in[1]) begin
        fork
          pulse_end(0, 1'b0);
          begin
            repeat ($urandom_range(0, 150)) @(posedge clk);
            pulse_end(1, 1'b0);
          end
        join
      end else begin
        pulse_end(present_in[0] ? 0 : 1, 1'b0);
      end
      wait_update(done_cycle, 2000);
      check(done_cycle >= 0, $sformatf("update %0d done", index));
      check(present == {present_in[1], present_in[0]},
            $sformatf("update %0d present %b", index, present));
      check(update_status == status_expected,
            $sformatf("update %0d status %h, expected %h", index, update_status, status_expected));
      for (int axis = 0; axis < 3; axis++) begin
        check(pose_x[axis] == x_expected[axis],
              $sformatf("update %0d x%0d %h, expected %h", index, axis, pose_x[axis],
                        x_expected[axis]));
      end
      check({offset_y_est[0], offset_z_est[0], offset_y_est[1], offset_z_est[1]}
            == {offsets_expected[0], offsets_expected[1], offsets_expected[2], offsets_expected[3]},
            $sformatf("update %0d estimated offsets", index));
      check({offset_y_pred[0], offset_z_pred[0], offset_y_pred[1], offset_z_pred[1]}
            == {offsets_expected[4], offsets_expected[5], offsets_expected[6], offsets_expected[7]},
            $sformatf("update %0d predicted offsets", index));
      check(shift[0] == shift_expected[0] && shift[1] == shift_expected[1],
            $sformatf("update %0d shifts %h %h, expected %h %h", index, shift[0], shift[1],
                      shift_expected[0], shift_expected[1]));
      check(windows_forced_open == forced_expected, $sformatf("update %0d forced open", index));
      check(update_number == 16'(index), $sformatf("update %0d number", index));

      // Second pass of the present rails
      @(posedge clk);
      check(pass_rails == {present_in[1], present_in[0]}, $sformatf("update %0d pass rails", index));
      check(pass_buffer[0] == current_buffer[0] && pass_buffer[1] == current_buffer[1],
            $sformatf("update %0d pass buffers", index));
      repeat (2) @(posedge clk);
      for (int rail = 0; rail < 2; rail++) begin
        if (present_in[rail]) begin
          crown_sum[rail] <= crown_sum_in[rail];
          crown_count[rail] <= crown_count_in[rail];
          gauge_sum[rail] <= gauge_sum_in[rail];
          gauge_count[rail] <= gauge_count_in[rail];
        end
      end
      wait_record(1000);
      check(frame_record_valid, $sformatf("update %0d frame record", index));
      for (int beat = 0; beat < 4; beat++) begin
        check(frame_record_data[64*beat +: 64] == record_expected[beat],
              $sformatf("update %0d frame record beat %0d %h, expected %h", index, beat,
                        frame_record_data[64*beat +: 64], record_expected[beat]));
      end
      // Hold reacquisition until the next frame start
      check(reacquire[0] == reacquire_expected && reacquire[1] == reacquire_expected,
            $sformatf("update %0d reacquire held", index));
      reacquire_expected = forced_expected && status_expected[2:0] == 3'b000;
      @(posedge clk);
      index++;
    end
    $fclose(file);
    $display("- %0d updates replayed, longest %0d cycles from start to update_done, %0d reacquiring",
             index, longest_update, reacquired);
    check(index > 0, "vectors read");
    check(reacquired > 0, "a frame reacquires");
    check(longest_update <= 1000, "update within 1,000 cycles");
  endtask

  // Trigger rules
  task automatic trigger_rules();
    longint first_arm;
    longint done_cycle;
    int started;

    $display("- trigger: both rails armed");
    enable[0] <= 1'b1;
    enable[1] <= 1'b1;
    count[0] <= 10'd100;
    count[1] <= 10'd100;
    fork
      pulse_start(0);
      pulse_start(1);
    join
    repeat (50) @(posedge clk);
    pulse_end(0, 1'b0);
    repeat (59) @(posedge clk);
    first_arm = cycle;
    pulse_end(1, 1'b0);
    wait_update(done_cycle, 3000);
    check(present == 2'b11, $sformatf("both armed: present %b", present));
    check(start_cycle - first_arm >= 80 && start_cycle - first_arm <= 84,
          $sformatf("both armed: start %0d cycles after the second arm", start_cycle - first_arm));
    wait_record(1000);

    $display("- trigger: 192-cycle timeout, the late rail's frame never arms");
    fork
      pulse_start(0);
      pulse_start(1);
    join
    repeat (50) @(posedge clk);
    first_arm = cycle;
    pulse_end(0, 1'b0);
    repeat (249) @(posedge clk);
    pulse_end(1, 1'b0);
    wait_update(done_cycle, 3000);
    check(present == 2'b01, $sformatf("timeout: present %b", present));
    check(start_cycle - first_arm >= 192 && start_cycle - first_arm <= 196,
          $sformatf("timeout: start %0d cycles after the first arm", start_cycle - first_arm));
    wait_record(1000);
    started = updates_started;
    repeat (600) @(posedge clk);
    check(updates_started == started, "timeout: the late rail's frame does not start an update");
    // The late rail arms again with its next frame
    pulse_start(1);
    repeat (50) @(posedge clk);
    pulse_start(0);
    repeat (50) @(posedge clk);
    pulse_end(1, 1'b0);
    repeat (10) @(posedge clk);
    pulse_end(0, 1'b0);
    wait_update(done_cycle, 3000);
    check(present == 2'b11, $sformatf("after the absent frame: present %b", present));
    wait_record(1000);

    $display("- trigger: void frame never arms");
    fork
      pulse_start(0);
      pulse_start(1);
    join
    repeat (50) @(posedge clk);
    pulse_end(0, 1'b1);
    repeat (20) @(posedge clk);
    first_arm = cycle;
    pulse_end(1, 1'b0);
    wait_update(done_cycle, 3000);
    check(present == 2'b10, $sformatf("void: present %b", present));
    check(start_cycle - first_arm >= 192 && start_cycle - first_arm <= 196,
          $sformatf("void: start %0d cycles after the arm", start_cycle - first_arm));
    wait_record(1000);

    $display("- trigger: a stopped camera between frames is absent");
    pulse_start(0);
    repeat (50) @(posedge clk);
    first_arm = cycle;
    pulse_end(0, 1'b0);
    wait_update(done_cycle, 3000);
    check(present == 2'b01, $sformatf("stopped: present %b", present));
    check(start_cycle - first_arm >= 192 && start_cycle - first_arm <= 196,
          $sformatf("stopped: start %0d cycles after the arm", start_cycle - first_arm));
    wait_record(1000);

    $display("- trigger: a disabled rail is not waited for");
    enable[1] <= 1'b0;
    pulse_start(0);
    pulse_start(1);
    repeat (50) @(posedge clk);
    first_arm = cycle;
    pulse_end(0, 1'b0);
    wait_update(done_cycle, 3000);
    check(present == 2'b01, $sformatf("disabled: present %b", present));
    check(start_cycle - first_arm >= 80 && start_cycle - first_arm <= 84,
          $sformatf("disabled: start %0d cycles after the arm", start_cycle - first_arm));
    wait_record(1000);

    $display("- trigger: an update waits for the previous frame record");
    enable[1] <= 1'b1;
    pass_delay = 3000;
    fork
      pulse_start(0);
      pulse_start(1);
    join
    repeat (50) @(posedge clk);
    fork
      pulse_end(0, 1'b0);
      pulse_end(1, 1'b0);
    join
    wait_update(done_cycle, 3000);
    started = updates_started;
    fork
      pulse_start(0);
      pulse_start(1);
    join
    repeat (20) @(posedge clk);
    fork
      pulse_end(0, 1'b0);
      pulse_end(1, 1'b0);
    join
    repeat (1500) @(posedge clk);
    check(updates_started == started, "deferred: no start before the frame record");
    wait_record(3000);
    repeat (3) @(posedge clk);
    check(updates_started == started + 1, "deferred: start after the frame record");
    pass_delay = 40;
    wait_update(done_cycle, 3000);
    check(present == 2'b11, $sformatf("deferred: present %b", present));
    wait_record(1000);
  endtask

  initial begin
    string path;
    for (int rail = 0; rail < 2; rail++) begin
      enable[rail] = 1'b0;
      frame_start[rail] = 1'b0;
      frame_end[rail] = 1'b0;
      frame_void[rail] = 1'b0;
      written[rail] = 2'b11;
      current_buffer[rail] = 1'b0;
      count[rail] = '0;
      sum_g2[rail] = '0;
      sum_g[rail] = '0;
      sum_gr[rail] = '0;
      sum_r[rail] = '0;
      crown_sum[rail] = '0;
      crown_count[rail] = '0;
      gauge_sum[rail] = '0;
      gauge_count[rail] = '0;
      columns_per_mm[rail] = '0;
      gauge_design[rail] = '0;
    end
    for (int axis = 0; axis < 3; axis++) begin
      rate_change[axis] = '0;
    end
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/unit/pose_vectors.txt";
    end
    reset_block();
    replay(path);
    reset_block();
    trigger_rules();
    $display("%0d passed, %0d failed", failed == 0 ? 1 : 0, failed == 0 ? 0 : 1);
    $display("checks: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
