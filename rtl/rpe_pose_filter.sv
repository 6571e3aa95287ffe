// Pose filter
module rpe_pose_filter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         enable_a,
  input  logic         enable_b,
  input  logic         ev_frame_start_a,
  input  logic         ev_frame_start_b,
  input  logic         ev_frame_end_a,
  input  logic         ev_frame_end_b,
  input  logic         ev_frame_void_a,
  input  logic         ev_frame_void_b,
  input  logic [1:0]   written_a,
  input  logic [1:0]   written_b,
  input  logic         current_buffer_a,
  input  logic         current_buffer_b,
  input  logic [9:0]   count_a,
  input  logic [41:0]  sum_g2_a,
  input  logic [25:0]  sum_g_a,
  input  logic [41:0]  sum_gr_a,
  input  logic [25:0]  sum_r_a,
  input  logic [9:0]   count_b,
  input  logic [41:0]  sum_g2_b,
  input  logic [25:0]  sum_g_b,
  input  logic [41:0]  sum_gr_b,
  input  logic [25:0]  sum_r_b,
  input  logic [9:0]   minimum_points,
  input  logic [7:0]   open_count,
  input  logic [31:0]  minimum_pivot,
  input  logic [31:0]  measurement_noise,
  input  logic [31:0]  offset_noise,
  input  logic [31:0]  rate_noise,
  input  logic [31:0]  gauge_base,
  input  logic [31:0]  rate_change_0,
  input  logic [31:0]  rate_change_1,
  input  logic [31:0]  rate_change_2,
  input  logic [31:0]  vertical_reference,
  input  logic [15:0]  columns_per_mm_a,
  input  logic [15:0]  columns_per_mm_b,
  input  logic [15:0]  gauge_design_a,
  input  logic [15:0]  gauge_design_b,
  output logic [15:0]  offset_y_pred_a,
  output logic [15:0]  offset_z_pred_a,
  output logic [15:0]  offset_y_est_a,
  output logic [15:0]  offset_z_est_a,
  output logic [15:0]  offset_y_pred_b,
  output logic [15:0]  offset_z_pred_b,
  output logic [15:0]  offset_y_est_b,
  output logic [15:0]  offset_z_est_b,
  output logic [15:0]  shift_a,
  output logic [15:0]  shift_b,
  output logic         windows_forced_open,
  output logic         reacquire_a,
  output logic         reacquire_b,
  output logic         update_done,
  output logic [1:0]   present,
  output logic [15:0]  update_number,
  output logic [11:0]  update_status,
  output logic         pass_start,
  output logic [1:0]   pass_rails,
  output logic         pass_buffer_a,
  output logic         pass_buffer_b,
  input  logic         pass_done,
  input  logic         pass_busy_a,
  input  logic         pass_busy_b,
  input  logic [24:0]  crown_sum_a,
  input  logic [9:0]   crown_count_a,
  input  logic [24:0]  gauge_sum_a,
  input  logic [9:0]   gauge_count_a,
  input  logic [24:0]  crown_sum_b,
  input  logic [9:0]   crown_count_b,
  input  logic [24:0]  gauge_sum_b,
  input  logic [9:0]   gauge_count_b,
  output logic         frame_record_valid,
  output logic [255:0] frame_record_data,
  output logic [31:0]  pose_x0,
  output logic [31:0]  pose_x1,
  output logic [31:0]  pose_x2
);

  // Cycles from the first arm to a start without the late rail
  localparam int WAIT_LIMIT = 192;
  // Cycles from an arm until the rail's last point has left the residual unit
  localparam int SETTLE_LIMIT = 80;

  // Frames in progress
  logic [1:0] in_frame;
  logic [1:0] frame_start;
  logic [1:0] frame_end;
  logic [1:0] frame_void;
  logic [1:0] enable;

  assign frame_start = {ev_frame_start_b, ev_frame_start_a};
  assign frame_end = {ev_frame_end_b, ev_frame_end_a};
  assign frame_void = {ev_frame_void_b, ev_frame_void_a};
  assign enable = {enable_b, enable_a};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame <= '0;
    end else begin
      in_frame <= (in_frame & ~frame_end & ~frame_void) | frame_start;
    end
  end

  // Arm the rails at complete frames
  logic [1:0] armed;
  logic [1:0] blocked;
  logic [1:0] arm;
  logic [7:0] wait_count;
  logic [6:0] settle_count;
  logic       settled;
  logic       timed_out;
  logic       all_armed;
  logic       measurement_requested;
  logic       awaiting_pass;
  logic       program_running;
  logic       busy;
  logic       start;

  // An update waits for the frame record of the previous one
  assign busy = program_running || awaiting_pass || measurement_requested || frame_record_valid;

  assign arm = frame_end & ~frame_void & enable & ~blocked;
  assign settled = (settle_count == 7'(SETTLE_LIMIT));
  assign timed_out = (wait_count == 8'(WAIT_LIMIT));
  assign all_armed = ((armed | ~enable) == 2'b11);
  assign start = (armed != '0) && (all_armed || timed_out) && settled && (arm == '0) && !busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= '0;
      blocked <= '0;
      wait_count <= '0;
      settle_count <= '0;
    end else begin
      if (start) begin
        armed <= '0;
        blocked <= ~armed & in_frame;
        wait_count <= '0;
      end else begin
        armed <= armed | arm;
        blocked <= blocked & ~frame_start;
        if ((armed != '0) && !timed_out) begin
          wait_count <= wait_count + 8'd1;
        end
      end
      if (arm != '0) begin
        settle_count <= '0;
      end else if (!settled) begin
        settle_count <= settle_count + 7'd1;
      end
    end
  end

  // Latch the update's rails, counts and pass buffers
  logic [9:0]  points_a;
  logic [9:0]  points_b;
  logic [10:0] points;
  logic        count_failed;
  logic [1:0]  pass_written;
  logic [1:0]  pass_cut;
  logic [7:0]  open_limit;
  logic [7:0]  miss_count;
  logic        division_flag;

  assign points = {1'b0, armed[0] ? count_a : 10'd0} + {1'b0, armed[1] ? count_b : 10'd0};

  // Find a tuser that starts a frame in a pass's buffer
  // The rail's enable is left out, so that a frame that enables the rail again ends a pass that
  // a disable left running.
  assign pass_cut = {ev_frame_start_b && current_buffer_b != pass_buffer_b,
                     ev_frame_start_a && current_buffer_a != pass_buffer_a};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      present <= '0;
      points_a <= '0;
      points_b <= '0;
      count_failed <= 1'b0;
      pass_buffer_a <= 1'b0;
      pass_buffer_b <= 1'b0;
      pass_written <= '0;
      open_limit <= '0;
      // Count from all ones, so that the first update is number 0
      update_number <= '1;
    end else if (start) begin
      present <= armed;
      points_a <= armed[0] ? count_a : 10'd0;
      points_b <= armed[1] ? count_b : 10'd0;
      count_failed <= (points == '0) || (points < {1'b0, minimum_points});
      pass_buffer_a <= current_buffer_a;
      pass_buffer_b <= current_buffer_b;
      pass_written <= {written_b[current_buffer_b], written_a[current_buffer_a]};
      open_limit <= open_count;
      update_number <= update_number + 16'd1;
    end else begin
      pass_written <= pass_written & ~pass_cut;
    end
  end

  // Program, multiply-accumulate, divider and registers
  logic        mac_issue;
  logic        divide_issue;
  logic        mean_issue;
  logic [5:0]  read_select;
  logic        operand_capture;
  logic        operand_held;
  logic        constant_operand;
  logic [5:0]  constant_select;
  logic [31:0] constant_value;
  logic        accumulate_used;
  logic [31:0] mac_operand_a;
  logic [31:0] mac_operand_b;
  logic [31:0] operand_hold;
  logic        accumulate_read;
  logic        accumulate_read_next;
  logic [5:0]  accumulate_select_next;
  logic [5:0]  select_c;
  logic [5:0]  destination;
  logic        subtract;
  logic        narrow;
  logic [3:0]  mean_select;
  logic [2:0]  axes_updated;
  logic        measuring;
  logic        update_end;
  logic        measurement_end;
  logic        start_measurement;
  logic [31:0] read_value;
  logic        mac_valid;
  logic [5:0]  mac_destination;
  logic [31:0] mac_result;
  logic        mac_busy;
  logic        divider_start;
  logic [48:0] dividend;
  logic [32:0] divisor;
  logic        dividend_negate;
  logic        divider_busy;
  logic        divider_done;
  logic        divider_taken;
  logic [31:0] quotient;
  logic        zero_divisor;
  logic [5:0]  divider_destination;
  logic        write_enable;
  logic [5:0]  write_select;
  logic [31:0] write_data;

  rpe_pose_program u_program (
    .clk               (clk),
    .rst_n             (rst_n),
    .start_update      (start),
    .start_measurement (start_measurement),
    .count_failed      (count_failed),
    .write_enable      (write_enable),
    .write_select      (write_select),
    .write_negative    (write_data[31]),
    .mac_busy          (mac_busy),
    .divider_busy      (divider_busy),
    .accumulate_read   (accumulate_read),
    .accumulate_read_next   (accumulate_read_next),
    .accumulate_select_next (accumulate_select_next),
    .read_select       (read_select),
    .operand_capture   (operand_capture),
    .operand_held      (operand_held),
    .constant_operand  (constant_operand),
    .constant_select   (constant_select),
    .accumulate_used   (accumulate_used),
    .mac_issue         (mac_issue),
    .divide_issue      (divide_issue),
    .mean_issue        (mean_issue),
    .select_c          (select_c),
    .destination       (destination),
    .subtract          (subtract),
    .narrow            (narrow),
    .mean_select       (mean_select),
    .axes_updated      (axes_updated),
    .measuring         (measuring),
    .running           (program_running),
    .update_end        (update_end),
    .measurement_end   (measurement_end)
  );

  // Operands of the multiply-accumulate: the held first one and the read port, or the
  // read port and a constant
  assign mac_operand_a = operand_held ? operand_hold : read_value;
  assign mac_operand_b = constant_operand ? constant_value : read_value;

  rpe_pose_mac u_mac (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .issue                  (mac_issue),
    .operand_a              (mac_operand_a),
    .operand_b              (mac_operand_b),
    .subtract               (subtract),
    .narrow                 (narrow),
    .accumulate_used        (accumulate_used),
    .accumulate_select      (select_c),
    .destination            (destination),
    .accumulate_read        (accumulate_read),
    .accumulate_read_select (),
    .accumulate_read_next        (accumulate_read_next),
    .accumulate_read_select_next (accumulate_select_next),
    .accumulate_value       (read_value),
    .result_valid           (mac_valid),
    .result_destination     (mac_destination),
    .result                 (mac_result),
    .busy                   (mac_busy)
  );

  // Sums of the means, numbered as in the program ROM, absent rails counting as zero
  logic [48:0] mean_first;
  logic [48:0] mean_second;
  logic        mean_difference;
  logic        mean_negate;
  logic [32:0] mean_divisor;

  always_comb begin
    mean_first = '0;
    mean_second = '0;
    mean_difference = 1'b0;
    mean_negate = 1'b0;
    mean_divisor = {22'b0, {1'b0, points_a} + {1'b0, points_b}};
    case (mean_select)
      4'd0: begin
        mean_first = present[0] ? 49'($signed(sum_g2_a)) : '0;
        mean_second = present[1] ? 49'($signed(sum_g2_b)) : '0;
      end
      4'd1: begin
        mean_first = present[0] ? 49'($signed({sum_g_a, 8'b0})) : '0;
        mean_second = present[1] ? 49'($signed({sum_g_b, 8'b0})) : '0;
        mean_difference = 1'b1;
        mean_negate = 1'b1;
      end
      4'd2: begin
        mean_first = present[0] ? 49'($signed({sum_g_a, 8'b0})) : '0;
        mean_second = present[1] ? 49'($signed({sum_g_b, 8'b0})) : '0;
        mean_negate = 1'b1;
      end
      4'd3: begin
        mean_first = {23'b0, points_a, 16'b0};
        mean_second = {23'b0, points_b, 16'b0};
        mean_difference = 1'b1;
      end
      4'd4: begin
        mean_first = present[0] ? 49'($signed(sum_gr_a)) : '0;
        mean_second = present[1] ? 49'($signed(sum_gr_b)) : '0;
        mean_difference = 1'b1;
        mean_negate = 1'b1;
      end
      4'd5: begin
        mean_first = present[0] ? 49'($signed({sum_r_a, 8'b0})) : '0;
        mean_second = present[1] ? 49'($signed({sum_r_b, 8'b0})) : '0;
      end
      4'd6: begin
        mean_first = present[0] ? 49'($signed({sum_r_a, 8'b0})) : '0;
        mean_second = present[1] ? 49'($signed({sum_r_b, 8'b0})) : '0;
        mean_difference = 1'b1;
      end
      4'd7: begin
        mean_first = pass_rails[0] ? 49'($signed(crown_sum_a)) : '0;
        mean_negate = 1'b1;
        mean_divisor = {23'b0, pass_rails[0] ? crown_count_a : 10'd0};
      end
      4'd8: begin
        mean_first = pass_rails[0] ? 49'($signed(gauge_sum_a)) : '0;
        mean_divisor = {23'b0, pass_rails[0] ? gauge_count_a : 10'd0};
      end
      4'd9: begin
        mean_first = pass_rails[1] ? 49'($signed(crown_sum_b)) : '0;
        mean_negate = 1'b1;
        mean_divisor = {23'b0, pass_rails[1] ? crown_count_b : 10'd0};
      end
      4'd10: begin
        mean_first = pass_rails[1] ? 49'($signed(gauge_sum_b)) : '0;
        mean_divisor = {23'b0, pass_rails[1] ? gauge_count_b : 10'd0};
      end
      default: begin
        mean_first = '0;
      end
    endcase
  end

  // Divider operands, chosen by the held first operand that only a division has at its
  // issue, because the issue itself comes too late for the wide select
  always_comb begin
    if (!operand_held) begin
      dividend = mean_difference ? (mean_first - mean_second) : (mean_first + mean_second);
      divisor = mean_divisor;
      dividend_negate = mean_negate;
    end else begin
      dividend = {operand_hold[31], operand_hold, 16'b0};
      divisor = {read_value[31], read_value};
      dividend_negate = 1'b0;
    end
  end

  // Stage the operands for the issue in the next cycle
  logic [48:0] staged_dividend;
  logic [32:0] staged_divisor;
  logic        staged_negate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_dividend <= '0;
      staged_divisor <= '0;
      staged_negate <= 1'b0;
    end else begin
      staged_dividend <= dividend;
      staged_divisor <= divisor;
      staged_negate <= dividend_negate;
    end
  end

  assign divider_start = divide_issue || mean_issue;

  rpe_pose_divider u_divider (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (divider_start),
    .dividend     (staged_dividend),
    .divisor      (staged_divisor),
    .negate       (staged_negate),
    .busy         (divider_busy),
    .done         (divider_done),
    .taken        (divider_taken),
    .quotient     (quotient),
    .zero_divisor (zero_divisor)
  );

  // First operand of a multiply-accumulate or a division
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_hold <= '0;
    end else if (operand_capture) begin
      operand_hold <= read_value;
    end
  end

  // Write port, the multiply-accumulate first
  assign divider_taken = divider_done && !mac_valid;
  assign write_enable = mac_valid || divider_done;
  assign write_select = mac_valid ? mac_destination : divider_destination;
  assign write_data = mac_valid ? mac_result : quotient;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divider_destination <= '0;
      division_flag <= 1'b0;
    end else begin
      if (divider_start) begin
        divider_destination <= destination;
      end
      if (start) begin
        division_flag <= 1'b0;
      end else if (divider_taken && zero_divisor && !measuring) begin
        division_flag <= 1'b1;
      end
    end
  end

  // Register file and settings latch
  logic [15:0] vertical_wear_a;
  logic [15:0] lateral_wear_a;
  logic [15:0] vertical_wear_b;
  logic [15:0] lateral_wear_b;
  logic [31:0] gauge;
  logic [31:0] cant;

  rpe_pose_registers u_registers (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .write_enable       (write_enable),
    .write_select       (write_select),
    .write_data         (write_data),
    .read_select        (read_select),
    .read_value         (read_value),
    .constant_select    (constant_select),
    .constant_value     (constant_value),
    .settings_load      (start),
    .measurement_noise  (measurement_noise),
    .offset_noise       (offset_noise),
    .rate_noise         (rate_noise),
    .minimum_pivot      (minimum_pivot),
    .gauge_base         (gauge_base),
    .rate_change_0      (rate_change_0),
    .rate_change_1      (rate_change_1),
    .rate_change_2      (rate_change_2),
    .vertical_reference (vertical_reference),
    .columns_per_mm_a   (columns_per_mm_a),
    .columns_per_mm_b   (columns_per_mm_b),
    .gauge_design_a     (gauge_design_a),
    .gauge_design_b     (gauge_design_b),
    .offset_x0          (pose_x0),
    .offset_x1          (pose_x1),
    .offset_x2          (pose_x2),
    .offset_y_est_a     (offset_y_est_a),
    .offset_y_est_b     (offset_y_est_b),
    .offset_z_est_a     (offset_z_est_a),
    .offset_z_est_b     (offset_z_est_b),
    .offset_y_pred_a    (offset_y_pred_a),
    .offset_y_pred_b    (offset_y_pred_b),
    .offset_z_pred_a    (offset_z_pred_a),
    .offset_z_pred_b    (offset_z_pred_b),
    .shift_a            (shift_a),
    .shift_b            (shift_b),
    .vertical_wear_a    (vertical_wear_a),
    .lateral_wear_a     (lateral_wear_a),
    .vertical_wear_b    (vertical_wear_b),
    .lateral_wear_b     (lateral_wear_b),
    .gauge              (gauge),
    .cant               (cant)
  );

  // Close the update: misses, windows and the second pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      miss_count <= '0;
      update_done <= 1'b0;
      pass_start <= 1'b0;
      pass_rails <= '0;
      awaiting_pass <= 1'b0;
      measurement_requested <= 1'b0;
    end else begin
      update_done <= update_end;
      pass_start <= update_end;
      if (update_end) begin
        if (axes_updated == '0) begin
          miss_count <= (miss_count == 8'hFF) ? miss_count : miss_count + 8'd1;
        end else begin
          miss_count <= '0;
        end
        pass_rails <= present & pass_written & ~pass_cut;
        awaiting_pass <= ((present & pass_written) != '0);
        measurement_requested <= ((present & pass_written) == '0);
      end else if (pass_done && awaiting_pass) begin
        awaiting_pass <= 1'b0;
        measurement_requested <= 1'b1;
      end else if (start_measurement) begin
        measurement_requested <= 1'b0;
      end

      // End a pending or running pass whose buffer a new frame takes
      // The residual unit stops the pass when its bit falls, and the record gives its figures
      // as not valid. In the cycle of pass_start the pass is not yet busy but already pending.
      if (!update_end) begin
        pass_rails <= pass_rails & ~(pass_cut & ({pass_busy_b, pass_busy_a} | {2{pass_start}}));
      end
    end
  end

  assign start_measurement = measurement_requested && !program_running;
  assign windows_forced_open = (miss_count >= open_limit);

  // Latch reacquisition at each rail's frame start
  // A miss count of zero never reacquires, so that the reset state and an open count of 0 keep
  // the outlier gate.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reacquire_a <= 1'b0;
      reacquire_b <= 1'b0;
    end else begin
      if (ev_frame_start_a) begin
        reacquire_a <= windows_forced_open && miss_count != '0;
      end
      if (ev_frame_start_b) begin
        reacquire_b <= windows_forced_open && miss_count != '0;
      end
    end
  end

  assign update_status = {1'b0, division_flag, 5'b0, present, axes_updated};

  // Frame record after the measurement
  logic [1:0]  crown_valid;
  logic [1:0]  gauge_valid;
  logic [11:0] record_status;
  logic [9:0]  crown_points_a;
  logic [9:0]  crown_points_b;

  assign crown_points_a = pass_rails[0] ? crown_count_a : 10'd0;
  assign crown_points_b = pass_rails[1] ? crown_count_b : 10'd0;
  assign crown_valid = {crown_points_b != '0, crown_points_a != '0};
  assign gauge_valid = {pass_rails[1] && (gauge_count_b != '0),
                        pass_rails[0] && (gauge_count_a != '0)};
  assign record_status = {1'b0, division_flag, &gauge_valid, gauge_valid[1], crown_valid[1],
                          gauge_valid[0], crown_valid[0], present, axes_updated};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_record_valid <= 1'b0;
    end else begin
      frame_record_valid <= measurement_end;
    end
  end

  assign frame_record_data[63:0] = {4'd1, update_number, record_status, 32'b0};
  assign frame_record_data[127:64] = {(&gauge_valid) ? gauge : 32'b0, cant};
  assign frame_record_data[191:128] = {crown_valid[0] ? vertical_wear_a : 16'b0,
                                       gauge_valid[0] ? lateral_wear_a : 16'b0,
                                       crown_valid[1] ? vertical_wear_b : 16'b0,
                                       gauge_valid[1] ? lateral_wear_b : 16'b0};
  assign frame_record_data[255:192] = {6'b0, points_a, 6'b0, points_b,
                                       6'b0, crown_points_a, 6'b0, crown_points_b};

endmodule
