// Residual unit

module rpe_residual (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        point_valid_a,
  input  logic [8:0]  point_row_a,
  // Only the valid bit and the column of a point word are used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] point_word_a,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ev_frame_start_a,
  input  logic        current_buffer_a,
  input  logic        point_current_a,
  input  logic        enable_a,
  input  logic        point_valid_b,
  input  logic [8:0]  point_row_b,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] point_word_b,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ev_frame_start_b,
  input  logic        current_buffer_b,
  input  logic        point_current_b,
  input  logic        enable_b,

  input  logic [15:0] applied_y0_a,
  input  logic [15:0] applied_dy_a,
  input  logic [15:0] applied_z0_a,
  input  logic [15:0] applied_dz_a,
  input  logic [15:0] applied_origin_a,
  input  logic [3:0]  applied_pitch_shift_a,
  input  logic [15:0] applied_outlier_gate_a,
  input  logic [15:0] applied_crown_low_a,
  input  logic [15:0] applied_crown_high_a,
  input  logic [15:0] applied_gauge_band_a,
  input  logic [15:0] applied_y0_b,
  input  logic [15:0] applied_dy_b,
  input  logic [15:0] applied_z0_b,
  input  logic [15:0] applied_dz_b,
  input  logic [15:0] applied_origin_b,
  input  logic [3:0]  applied_pitch_shift_b,
  input  logic [15:0] applied_outlier_gate_b,
  input  logic [15:0] applied_crown_low_b,
  input  logic [15:0] applied_crown_high_b,
  input  logic [15:0] applied_gauge_band_b,

  input  logic [15:0] previous_y0_a,
  input  logic [15:0] previous_dy_a,
  input  logic [15:0] previous_z0_a,
  input  logic [15:0] previous_dz_a,
  input  logic [15:0] previous_origin_a,
  input  logic [3:0]  previous_pitch_shift_a,
  input  logic [15:0] previous_outlier_gate_a,
  input  logic [15:0] previous_crown_low_a,
  input  logic [15:0] previous_crown_high_a,
  input  logic [15:0] previous_gauge_band_a,
  input  logic [15:0] previous_y0_b,
  input  logic [15:0] previous_dy_b,
  input  logic [15:0] previous_z0_b,
  input  logic [15:0] previous_dz_b,
  input  logic [15:0] previous_origin_b,
  input  logic [3:0]  previous_pitch_shift_b,
  input  logic [15:0] previous_outlier_gate_b,
  input  logic [15:0] previous_crown_low_b,
  input  logic [15:0] previous_crown_high_b,
  input  logic [15:0] previous_gauge_band_b,

  input  logic [15:0] offset_y_pred_a,
  input  logic [15:0] offset_z_pred_a,
  input  logic [15:0] offset_y_est_a,
  input  logic [15:0] offset_z_est_a,
  input  logic [15:0] offset_y_pred_b,
  input  logic [15:0] offset_z_pred_b,
  input  logic [15:0] offset_y_est_b,
  input  logic [15:0] offset_z_est_b,
  input  logic        reacquire_a,
  input  logic        reacquire_b,

  output logic [9:0]  count_a,
  output logic [41:0] sum_g2_a,
  output logic [25:0] sum_g_a,
  output logic [41:0] sum_gr_a,
  output logic [25:0] sum_r_a,
  output logic [9:0]  count_b,
  output logic [41:0] sum_g2_b,
  output logic [25:0] sum_g_b,
  output logic [41:0] sum_gr_b,
  output logic [25:0] sum_r_b,

  output logic        outlier_write_a,
  output logic [8:0]  outlier_row_a,
  output logic        outlier_buffer_a,
  output logic        outlier_write_b,
  output logic [8:0]  outlier_row_b,
  output logic        outlier_buffer_b,

  input  logic        pass_start,
  input  logic [1:0]  pass_rails,
  input  logic        pass_buffer_a,
  input  logic        pass_buffer_b,
  output logic        pass_busy_a,
  output logic        pass_busy_b,
  output logic        pass_done,
  output logic [24:0] crown_sum_a,
  output logic [9:0]  crown_count_a,
  output logic [24:0] gauge_sum_a,
  output logic [9:0]  gauge_count_a,
  output logic [24:0] crown_sum_b,
  output logic [9:0]  crown_count_b,
  output logic [24:0] gauge_sum_b,
  output logic [9:0]  gauge_count_b,

  output logic        pass_read_a,
  output logic        pass_read_buffer_a,
  output logic [8:0]  pass_read_row_a,
  input  logic        pass_grant_a,
  input  logic        pass_data_valid_a,
  input  logic [31:0] pass_data_a,
  output logic        pass_read_b,
  output logic        pass_read_buffer_b,
  output logic [8:0]  pass_read_row_b,
  input  logic        pass_grant_b,
  input  logic        pass_data_valid_b,
  input  logic [31:0] pass_data_b,

  output logic        profile_read_a,
  output logic [8:0]  profile_index_a,
  input  logic        profile_data_valid_a,
  input  logic [31:0] profile_data_a,
  output logic        profile_read_b,
  output logic [8:0]  profile_index_b,
  input  logic        profile_data_valid_b,
  input  logic [31:0] profile_data_b
);

  localparam logic signed [16:0] GAUGE_DEPTH = 17'sd3584;

  // Saturate to a signed 16-bit range
  function automatic logic [15:0] sat16(input logic signed [33:0] value);
    if (value[33:15] == '0 || value[33:15] == '1) begin
      sat16 = value[15:0];
    end else begin
      sat16 = {value[33], {15{!value[33]}}};
    end
  endfunction

  // A point passes three slots of 8 cycles. Slot 0 forms the rail coordinates and
  // reads the design point, slot 1 forms the residual, slot 2 ends the sums. The one
  // 16 x 10 multiplier takes a short product or half of a long one in every phase:
  //   slot 0: phase 0 r*dy, phases 2 and 3 c*dz
  //   slot 1: phase 1 d*f, phases 4 and 5 g*g, phases 6 and 7 g*e
  // The multiplier operands, the setting that slot 0 adds, the shifter result, the join of
  // the product halves and the choice of the sums' inputs are registered a phase ahead, so
  // that no phase decode leads into the multiplier or an adder.
  logic [2:0]  phase;

  // Slot tags
  logic        valid0;
  logic        rail0;
  logic        second0;
  logic        buffer0;
  logic [8:0]  row0;
  logic [15:0] column0;
  logic [3:0]  shift0;
  logic        in_range0;
  logic        crown0;
  logic        valid1;
  logic        rail1;
  logic        second1;
  logic        buffer1;
  logic [8:0]  row1;
  logic [3:0]  shift1;
  logic        in_range1;
  logic        crown1;
  logic        outlier1;
  logic        valid2;
  logic        rail2;
  logic        second2;
  logic        crown2;
  logic        outlier2;

  // Points whose frame a tuser has cut
  logic        wait_cut_a;
  logic        wait_cut_b;
  logic        cut0;
  logic        cut1;
  logic        cut2;
  logic        frame_start0;
  logic        frame_start1;
  logic        frame_start2;

  // First-pass waiting points
  logic        wait_valid_a;
  logic [8:0]  wait_row_a;
  logic [15:0] wait_column_a;
  logic        wait_buffer_a;
  logic        wait_valid_b;
  logic [8:0]  wait_row_b;
  logic [15:0] wait_column_b;
  logic        wait_buffer_b;
  logic        issue_a;
  logic        issue_b;
  logic        issue_second;

  // Second-pass control
  typedef enum logic [1:0] {
    PASS_IDLE,
    PASS_BEGIN,
    PASS_RUN
  } pass_state_t;

  pass_state_t pass_state;
  logic [1:0]  pass_pending;
  logic        pass_rail;
  logic [1:0]  pass_buffer;
  logic        begin_rail;
  logic        begin_enable;
  logic        pass_latch;
  logic        pass_use_applied;
  logic        running;
  logic [8:0]  read_row;
  logic        read_finished;
  logic        read_request;
  logic        read_grant;
  logic        read_valid;
  logic        read_rewind;
  logic [1:0]  flight_valid;
  logic [8:0]  flight_row_1;
  logic [8:0]  flight_row_2;
  // Only the valid bit and the column of a read word are used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        held_valid;
  logic [8:0]  held_row;
  logic [15:0] held_column;
  logic        rail_pass_end;
  logic        pass_cut;

  // Second-pass settings
  logic [15:0] pass_y0;
  logic [15:0] pass_dy;
  logic [15:0] pass_z0;
  logic [15:0] pass_dz;
  logic [15:0] pass_origin;
  logic [3:0]  pass_shift;
  logic [15:0] pass_gate;
  logic [15:0] pass_crown_low;
  logic [15:0] pass_crown_high;
  logic [15:0] pass_gauge_band;

  // Predicted offsets of each rail's frame
  logic [15:0] frame_offset_y_a;
  logic [15:0] frame_offset_z_a;
  logic [15:0] frame_offset_y_b;
  logic [15:0] frame_offset_z_b;
  logic        frame_clk_a;
  logic        frame_clk_b;

  // Settings of the points in slots 0 and 1
  logic [15:0] issue_dy;
  logic [8:0]  issue_row;
  logic [15:0] y0_sel;
  logic [15:0] z0_sel;
  logic [15:0] dz_sel;
  logic [15:0] origin_sel;
  logic [15:0] offset_y_sel;
  logic [15:0] offset_z_sel;
  logic [15:0] gate_sel;
  logic [15:0] setting;

  // Multiplier
  logic [15:0]        operand_a_next;
  logic [9:0]         operand_b_next;
  logic [15:0]        operand_a;
  logic [4:0]         booth_one;
  logic [4:0]         booth_two;
  logic [4:0]         booth_negate;
  logic signed [17:0] booth_row [5];
  logic signed [25:0] booth_sum;
  logic signed [25:0] partial;
  logic signed [31:0] product;
  logic               combine_high;
  logic [15:0]        step_next;
  logic [15:0]        residual_next;

  // Slot 0 values
  logic [15:0]        u_value;
  logic [15:0]        y_value;
  logic [15:0]        w_value;
  logic [15:0]        z_value;
  logic signed [16:0] t_value;
  logic [7:0]         fraction;
  logic               gauge_hit;
  logic signed [25:0] u_sum;
  logic signed [16:0] y_difference;
  logic signed [26:0] w_sum;
  logic signed [16:0] z_difference;
  logic signed [16:0] gauge_offset;
  logic signed [16:0] gauge_band;
  logic               index_in_range;

  // Shared shifter
  logic [3:0]         shift_amount;
  logic [24:0]        shift_input;
  logic [24:0]        shift_output;
  logic [24:0]        shift_value;

  // Slot 1 values
  logic [15:0]        height;
  logic [15:0]        step;
  logic [15:0]        slope;
  logic [15:0]        design_height;
  logic [15:0]        residual;
  logic               profile_valid;
  logic [31:0]        profile_word;
  logic [8:0]         half_mask;
  logic               step_carry;
  logic signed [17:0] height_sum;
  logic signed [16:0] e_difference;
  logic signed [16:0] residual_wide;
  logic signed [16:0] gate_wide;
  logic               gate_applies;
  logic               outlier_now;

  // Sums
  logic               sum_first;
  logic               sum_end;
  logic               sum_gauge;
  logic [1:0]         select_first;
  logic [1:0]         select_end;
  logic [1:0]         select_product;
  logic [1:0]         select_crown;
  logic [1:0]         select_gauge;
  logic               first_add;
  logic               product_add;
  logic               crown_add;
  logic               gauge_add;
  logic [2:0]         clear_pending;
  logic [2:0]         clear_now;
  logic signed [40:0] wide_base;
  logic signed [40:0] wide_term;
  logic signed [40:0] wide_sum;
  logic signed [24:0] narrow_base;
  logic signed [24:0] narrow_term;
  logic signed [24:0] narrow_sum;
  logic [9:0]         count_base;
  logic [9:0]         count_next;
  logic [39:0]        sum_g2_reg_a;
  logic [39:0]        sum_g2_reg_b;
  logic signed [24:0] sum_g_reg_a;
  logic signed [24:0] sum_g_reg_b;
  logic signed [40:0] sum_gr_reg_a;
  logic signed [40:0] sum_gr_reg_b;
  logic signed [24:0] sum_r_reg_a;
  logic signed [24:0] sum_r_reg_b;
  logic               first_clk_a;
  logic               first_clk_b;
  logic               product_clk_a;
  logic               product_clk_b;
  logic               crown_clk_a;
  logic               crown_clk_b;
  logic               gauge_clk_a;
  logic               gauge_clk_b;
  logic               pass_clk;

  // Count the phase of the slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase + 3'd1;
    end
  end

  // Queue one point a rail
  // A rail delivers at most one point every 32 cycles and waits at most 16, so one place is enough.
  // A point whose frame a tuser has already cut belongs to no sums and is skipped.
  // The network sends points only of rows searched while the rail was enabled, so every point
  // comes from an enabled frame. The rail's enable is not tested here, because an immediate
  // disable at the frame end clears it while the last row's point is still in the network.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_valid_a  <= 1'b0;
      wait_row_a    <= '0;
      wait_column_a <= '0;
      wait_buffer_a <= 1'b0;
      wait_valid_b  <= 1'b0;
      wait_row_b    <= '0;
      wait_column_b <= '0;
      wait_buffer_b <= 1'b0;
    end else begin
      if (point_valid_a && point_word_a[31] && point_current_a) begin
        wait_valid_a  <= 1'b1;
        wait_row_a    <= point_row_a;
        wait_column_a <= point_word_a[15:0];
        wait_buffer_a <= current_buffer_a;
      end else if (issue_a) begin
        wait_valid_a <= 1'b0;
      end
      if (point_valid_b && point_word_b[31] && point_current_b) begin
        wait_valid_b  <= 1'b1;
        wait_row_b    <= point_row_b;
        wait_column_b <= point_word_b[15:0];
        wait_buffer_b <= current_buffer_b;
      end else if (issue_b) begin
        wait_valid_b <= 1'b0;
      end
    end
  end

  // Issue at the slot boundary, first pass first
  assign issue_a      = phase == 3'd7 && wait_valid_a;
  assign issue_b      = phase == 3'd7 && !wait_valid_a && wait_valid_b;
  assign issue_second = phase == 3'd7 && !wait_valid_a && !wait_valid_b && held_valid;

  // Move the slot tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid0    <= 1'b0;
      rail0     <= 1'b0;
      second0   <= 1'b0;
      buffer0   <= 1'b0;
      row0      <= '0;
      column0   <= '0;
      shift0    <= '0;
      in_range0 <= 1'b0;
      crown0    <= 1'b0;
      valid1    <= 1'b0;
      rail1     <= 1'b0;
      second1   <= 1'b0;
      buffer1   <= 1'b0;
      row1      <= '0;
      shift1    <= '0;
      in_range1 <= 1'b0;
      crown1    <= 1'b0;
      outlier1  <= 1'b0;
      valid2    <= 1'b0;
      rail2     <= 1'b0;
      second2   <= 1'b0;
      crown2    <= 1'b0;
      outlier2  <= 1'b0;
    end else if (phase == 3'd7) begin
      valid0  <= issue_a | issue_b | issue_second;
      rail0   <= issue_second ? pass_rail : !wait_valid_a;
      second0 <= !wait_valid_a && !wait_valid_b;
      row0    <= issue_row;
      if (wait_valid_a) begin
        buffer0 <= wait_buffer_a;
        column0 <= wait_column_a;
        shift0  <= applied_pitch_shift_a;
      end else if (wait_valid_b) begin
        buffer0 <= wait_buffer_b;
        column0 <= wait_column_b;
        shift0  <= applied_pitch_shift_b;
      end else begin
        buffer0 <= 1'b0;
        column0 <= held_column;
        shift0  <= pass_shift;
      end
      valid1    <= valid0;
      rail1     <= rail0;
      second1   <= second0;
      buffer1   <= buffer0;
      row1      <= row0;
      shift1    <= shift0;
      in_range1 <= in_range0;
      crown1    <= crown0;
      valid2    <= valid1;
      rail2     <= rail1;
      second2   <= second1;
      crown2    <= crown1;
      outlier2  <= outlier1;
    end else begin
      if (phase == 3'd4) begin
        crown0 <= $signed(y_value) >= $signed(pass_crown_low) && $signed(y_value) <= $signed(pass_crown_high);
      end
      if (phase == 3'd5) begin
        in_range0 <= index_in_range;
      end
      if (phase == 3'd6) begin
        outlier1 <= outlier_now;
      end
    end
  end

  // Mark a first-pass point whose frame a tuser cuts while it is in the unit
  // The tuser's clear can land before the point's adds and would leave the point in the new
  // frame's sums, so a marked point is added to none. Its outlier write still goes to the cut
  // frame's buffer.
  assign frame_start0 = rail0 ? ev_frame_start_b : ev_frame_start_a;
  assign frame_start1 = rail1 ? ev_frame_start_b : ev_frame_start_a;
  assign frame_start2 = rail2 ? ev_frame_start_b : ev_frame_start_a;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_cut_a <= 1'b0;
      wait_cut_b <= 1'b0;
      cut0       <= 1'b0;
      cut1       <= 1'b0;
      cut2       <= 1'b0;
    end else begin
      wait_cut_a <= (wait_cut_a && wait_valid_a && !issue_a) || ev_frame_start_a;
      wait_cut_b <= (wait_cut_b && wait_valid_b && !issue_b) || ev_frame_start_b;
      if (phase == 3'd7) begin
        cut0 <= wait_valid_a ? wait_cut_a || ev_frame_start_a : wait_cut_b || ev_frame_start_b;
        cut1 <= cut0 || frame_start0;
        cut2 <= cut1 || frame_start1;
      end else begin
        cut0 <= cut0 || frame_start0;
        cut1 <= cut1 || frame_start1;
        cut2 <= cut2 || frame_start2;
      end
    end
  end

  // Keep the predicted offsets in force at each frame start
  // An update that ends during a frame predicts for the rail's next frame.
  rpe_clock_gate u_frame_gate_a (
    .clk        (clk),
    .enable     (ev_frame_start_a),
    .test_enable(scan_en),
    .gated_clk  (frame_clk_a)
  );

  rpe_clock_gate u_frame_gate_b (
    .clk        (clk),
    .enable     (ev_frame_start_b),
    .test_enable(scan_en),
    .gated_clk  (frame_clk_b)
  );

  always_ff @(posedge frame_clk_a or negedge rst_n) begin
    if (!rst_n) begin
      frame_offset_y_a <= '0;
      frame_offset_z_a <= '0;
    end else begin
      frame_offset_y_a <= offset_y_pred_a;
      frame_offset_z_a <= offset_z_pred_a;
    end
  end

  always_ff @(posedge frame_clk_b or negedge rst_n) begin
    if (!rst_n) begin
      frame_offset_y_b <= '0;
      frame_offset_z_b <= '0;
    end else begin
      frame_offset_y_b <= offset_y_pred_b;
      frame_offset_z_b <= offset_z_pred_b;
    end
  end

  // Select the settings of each slot's point
  always_comb begin
    if (second0) begin
      y0_sel     = pass_y0;
      z0_sel     = pass_z0;
      dz_sel     = pass_dz;
      origin_sel = pass_origin;
    end else if (rail0) begin
      y0_sel     = applied_y0_b;
      z0_sel     = applied_z0_b;
      dz_sel     = applied_dz_b;
      origin_sel = applied_origin_b;
    end else begin
      y0_sel     = applied_y0_a;
      z0_sel     = applied_z0_a;
      dz_sel     = applied_dz_a;
      origin_sel = applied_origin_a;
    end
    case ({second0, rail0})
      2'b00: begin
        offset_y_sel = frame_offset_y_a;
        offset_z_sel = frame_offset_z_a;
      end
      2'b01: begin
        offset_y_sel = frame_offset_y_b;
        offset_z_sel = frame_offset_z_b;
      end
      2'b10: begin
        offset_y_sel = offset_y_est_a;
        offset_z_sel = offset_z_est_a;
      end
      default: begin
        offset_y_sel = offset_y_est_b;
        offset_z_sel = offset_z_est_b;
      end
    endcase
    if (second1) begin
      gate_sel = pass_gate;
    end else if (rail1) begin
      gate_sel = applied_outlier_gate_b;
    end else begin
      gate_sel = applied_outlier_gate_a;
    end
  end

  // Take the row and the row pitch of the point that issues next
  always_comb begin
    if (wait_valid_a) begin
      issue_row = wait_row_a;
      issue_dy  = applied_dy_a;
    end else if (wait_valid_b) begin
      issue_row = wait_row_b;
      issue_dy  = applied_dy_b;
    end else begin
      issue_row = held_row;
      issue_dy  = pass_dy;
    end
  end

  // Register the setting that slot 0 adds in the next phase
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      setting <= '0;
    end else begin
      case (phase)
        3'd1: begin
          setting <= y0_sel;
        end
        3'd2: begin
          setting <= offset_y_sel;
        end
        3'd3: begin
          setting <= origin_sel;
        end
        3'd4: begin
          setting <= z0_sel;
        end
        default: begin
          setting <= offset_z_sel;
        end
      endcase
    end
  end

  // Choose the multiplier operands of the next phase
  // A long product takes its low byte, unsigned, then its high byte. The row, the step and the
  // residual are taken from the values that their registers load at the same edge.
  always_comb begin
    case (phase)
      3'd7: begin
        operand_a_next = issue_dy;
        operand_b_next = {1'b0, issue_row};
      end
      3'd0: begin
        operand_a_next = step_next;
        operand_b_next = {2'b00, fraction};
      end
      3'd1: begin
        operand_a_next = dz_sel;
        operand_b_next = {2'b00, column0[7:0]};
      end
      3'd2: begin
        operand_a_next = dz_sel;
        operand_b_next = {2'b00, column0[15:8]};
      end
      3'd3: begin
        operand_a_next = slope;
        operand_b_next = {2'b00, slope[7:0]};
      end
      3'd4: begin
        operand_a_next = slope;
        operand_b_next = {{2{slope[15]}}, slope[15:8]};
      end
      3'd5: begin
        operand_a_next = residual_next;
        operand_b_next = {2'b00, slope[7:0]};
      end
      default: begin
        operand_a_next = residual;
        operand_b_next = {{2{slope[15]}}, slope[15:8]};
      end
    endcase
  end

  // Register the long operand and the radix-4 digits of the short one
  // A digit is one or two times the long operand, inverted when negative; the 1 that
  // completes a negative row is added in the sum.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_a    <= '0;
      booth_one    <= '0;
      booth_two    <= '0;
      booth_negate <= '0;
    end else begin
      operand_a <= operand_a_next;
      for (int digit = 0; digit < 5; digit++) begin
        booth_one[digit]    <= operand_b_next[2*digit] ^ (digit == 0 ? 1'b0 : operand_b_next[2*digit-1]);
        booth_two[digit]    <= operand_b_next[2*digit+1] != operand_b_next[2*digit]
                               && operand_b_next[2*digit] == (digit == 0 ? 1'b0 : operand_b_next[2*digit-1]);
        booth_negate[digit] <= operand_b_next[2*digit+1]
                               && !(operand_b_next[2*digit] && (digit == 0 ? 1'b0 : operand_b_next[2*digit-1]));
      end
    end
  end

  // Sum the rows of the digits
  always_comb begin
    for (int digit = 0; digit < 5; digit++) begin
      booth_row[digit] = ((booth_one[digit] ? 18'(signed'(operand_a)) : 18'd0)
                          | (booth_two[digit] ? 18'(signed'(operand_a)) <<< 1 : 18'd0))
                         ^ {18{booth_negate[digit]}};
    end
    booth_sum = 26'(booth_row[0]) + (26'(booth_row[1]) <<< 2) + (26'(booth_row[2]) <<< 4)
                + (26'(booth_row[3]) <<< 6) + (26'(booth_row[4]) <<< 8)
                + 26'({booth_negate[4], 1'b0, booth_negate[3], 1'b0, booth_negate[2], 1'b0,
                       booth_negate[1], 1'b0, booth_negate[0]});
  end

  // Multiply, then join the halves of a long product
  // The low half waits in the product register, which no step reads in that phase.
  // Every product fits 32 bits: the largest is a column times a column pitch.
  // The join in phases 0, 4 and 6 is decoded a phase ahead.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      combine_high <= 1'b1;
      partial      <= '0;
      product      <= '0;
    end else begin
      combine_high <= phase == 3'd7 || phase == 3'd3 || phase == 3'd5;
      partial      <= booth_sum;
      if (combine_high) begin
        product <= (32'(partial) <<< 8) + product;
      end else begin
        product <= 32'(partial);
      end
    end
  end

  // Shift right by the pitch shift
  // One shifter serves the slope (phase 0, slot 1), the step part d*f (phase 2, slot 1) and
  // the profile index (phase 4, slot 0), and the next phase takes its registered result.
  // The slope is the step times 256, shifted back by m. The sign of t is kept in the top
  // bit, away from the bits that the index uses.
  always_comb begin
    case (phase)
      3'd0: begin
        shift_amount = shift1;
        shift_input  = 25'(signed'({step_next, 8'd0}));
      end
      3'd4: begin
        shift_amount = shift0;
        shift_input  = {t_value[16], 8'd0, t_value[15:0]};
      end
      default: begin
        shift_amount = shift1;
        shift_input  = partial[24:0];
      end
    endcase
    shift_output = 25'(signed'(shift_input) >>> shift_amount);
    half_mask    = 9'(9'd1 << shift1) >> 1;
  end

  // Register the shifted value and the rounding carry of the step part
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_value <= '0;
      step_carry  <= 1'b0;
    end else begin
      shift_value <= shift_output;
      step_carry  <= (partial[8:0] & half_mask) != 9'd0
                     && (!partial[24] || (partial[8:0] & (half_mask - 9'd1)) != 9'd0);
    end
  end

  // Sum at the widths that the operands need
  // The column term is rounded by adding 32, or 31 for a negative product, below the column
  // origin. The bounds of |e| and |z + 3584| are compared with ~x, which is -x - 1, so that
  // no bound is negated.
  always_comb begin
    u_sum          = 26'(signed'(setting)) + 26'(signed'(product[24:0]));
    t_value        = 17'(signed'(y_value)) - 17'(signed'(setting));
    y_difference   = 17'(signed'(u_value)) - 17'(signed'(setting));
    w_sum          = 27'((33'(signed'({setting, product[31] ? 6'd31 : 6'd32})) + 33'(signed'(product))) >>> 6);
    z_difference   = 17'(signed'(w_value)) - 17'(signed'(setting));
    index_in_range = !shift_value[24] && shift_value[15:9] == 7'd0;
    gauge_offset   = 17'(signed'(z_value)) + GAUGE_DEPTH;
    gauge_band     = {1'b0, pass_gauge_band};
    height_sum     = 18'(signed'(height)) + 18'(signed'(shift_value[16:0])) + 18'(step_carry);
    e_difference   = 17'(signed'(z_value)) - 17'(signed'(design_height));
    residual_next  = sat16(34'(e_difference));
    residual_wide  = 17'(signed'(residual));
    gate_wide      = {1'b0, gate_sel};
    gate_applies   = second1 || !(rail1 ? reacquire_b : reacquire_a);
    outlier_now    = !in_range1
                     || gate_applies && (residual_wide > gate_wide || ~residual_wide >= gate_wide);
  end

  // Form rail coordinates
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      u_value   <= '0;
      y_value   <= '0;
      w_value   <= '0;
      z_value   <= '0;
      fraction  <= '0;
      gauge_hit <= 1'b0;
    end else if (valid0) begin
      case (phase)
        3'd2: begin
          u_value <= sat16(34'(u_sum));
        end
        3'd3: begin
          y_value <= sat16(34'(y_difference));
        end
        3'd4: begin
          fraction <= t_value[7:0] & ~(8'hFF << shift0);
        end
        3'd5: begin
          w_value <= sat16(34'(w_sum));
        end
        3'd6: begin
          z_value <= sat16(34'(z_difference));
        end
        3'd7: begin
          gauge_hit <= gauge_offset <= gauge_band && ~gauge_offset < gauge_band;
        end
        default: begin
        end
      endcase
    end
  end

  // Read the design point
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      profile_read_a  <= 1'b0;
      profile_read_b  <= 1'b0;
      profile_index_a <= '0;
    end else begin
      profile_read_a <= valid0 && phase == 3'd5 && index_in_range && !rail0;
      profile_read_b <= valid0 && phase == 3'd5 && index_in_range && rail0;
      if (valid0 && phase == 3'd5) begin
        profile_index_a <= shift_value[8:0];
      end
    end
  end

  assign profile_index_b = profile_index_a;

  // Form the residual and the slope
  assign profile_valid = rail1 ? profile_data_valid_b : profile_data_valid_a;
  assign profile_word  = rail1 ? profile_data_b : profile_data_a;
  assign step_next     = valid1 && profile_valid ? profile_word[15:0] : step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      height        <= '0;
      step          <= '0;
      slope         <= '0;
      design_height <= '0;
      residual      <= '0;
    end else if (valid1) begin
      case (phase)
        3'd0: begin
          if (profile_valid) begin
            {height, step} <= profile_word;
          end
        end
        3'd1: begin
          slope <= sat16(34'(signed'(shift_value)));
        end
        3'd3: begin
          design_height <= sat16(34'(height_sum));
        end
        3'd5: begin
          residual <= residual_next;
        end
        default: begin
        end
      endcase
    end
  end

  // Write back outliers of the first pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outlier_write_a  <= 1'b0;
      outlier_write_b  <= 1'b0;
      outlier_row_a    <= '0;
      outlier_buffer_a <= 1'b0;
    end else begin
      outlier_write_a <= valid1 && !second1 && phase == 3'd6 && outlier_now && !rail1;
      outlier_write_b <= valid1 && !second1 && phase == 3'd6 && outlier_now && rail1;
      if (valid1 && phase == 3'd6) begin
        outlier_row_a    <= row1;
        outlier_buffer_a <= buffer1;
      end
    end
  end

  assign outlier_row_b    = outlier_row_a;
  assign outlier_buffer_b = outlier_buffer_a;

  // Add the point to its rail's sums
  // Shared adders serve both rails and both passes in different phases:
  //   wide:   phase 7 g*g (slot 1), phase 1 g*e (slot 2)
  //   narrow: phase 2 y (slot 1), phase 7 g (slot 1), phase 1 e (slot 2)
  //   count:  phase 2 gauge (slot 1), phase 7 points (slot 1), phase 1 crown (slot 2)
  // In phase 4 they give zero, which clears the groups whose clear is pending.
  // Each group of sums is loaded through its own clock gate. The phase and the rail that
  // choose the adders' inputs are registered a phase ahead.
  assign first_add   = phase == 3'd7 && valid1 && !second1 && !outlier1 && !cut1;
  assign product_add = phase == 3'd1 && valid2 && !second2 && !outlier2 && !cut2;
  assign crown_add   = phase == 3'd1 && valid2 && second2 && !outlier2 && crown2;
  assign gauge_add   = phase == 3'd2 && valid1 && second1 && gauge_hit;
  assign clear_now   = phase == 3'd4 ? clear_pending : 3'b000;

  // Hold each clear until phase 4
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_pending <= '0;
    end else begin
      clear_pending <= (clear_pending & ~clear_now) | {pass_start, ev_frame_start_b, ev_frame_start_a};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_first      <= 1'b0;
      sum_end        <= 1'b0;
      sum_gauge      <= 1'b0;
      select_first   <= '0;
      select_end     <= '0;
      select_product <= '0;
      select_crown   <= '0;
      select_gauge   <= '0;
    end else begin
      sum_first      <= phase == 3'd6;
      sum_end        <= phase == 3'd0;
      sum_gauge      <= phase == 3'd1;
      select_first   <= phase == 3'd6 ? {rail1, !rail1} : 2'b00;
      select_end     <= phase == 3'd0 ? {rail2, !rail2} : 2'b00;
      select_product <= phase == 3'd0 && !second2 ? {rail2, !rail2} : 2'b00;
      select_crown   <= phase == 3'd0 && second2 ? {rail2, !rail2} : 2'b00;
      select_gauge   <= phase == 3'd1 ? {rail1, !rail1} : 2'b00;
    end
  end

  // Select each input from a one-hot choice of rail and phase, with zero in the other phases
  always_comb begin
    wide_base   = ({41{select_first[0]}} & 41'(sum_g2_reg_a)) | ({41{select_first[1]}} & 41'(sum_g2_reg_b))
                  | ({41{select_end[0]}} & sum_gr_reg_a) | ({41{select_end[1]}} & sum_gr_reg_b);
    wide_term   = {41{sum_first | sum_end}} & 41'(product);
    narrow_base = ({25{select_first[0]}} & sum_g_reg_a) | ({25{select_first[1]}} & sum_g_reg_b)
                  | ({25{select_product[0]}} & sum_r_reg_a) | ({25{select_product[1]}} & sum_r_reg_b)
                  | ({25{select_crown[0]}} & crown_sum_a) | ({25{select_crown[1]}} & crown_sum_b)
                  | ({25{select_gauge[0]}} & gauge_sum_a) | ({25{select_gauge[1]}} & gauge_sum_b);
    narrow_term = ({25{sum_first}} & 25'(signed'(slope))) | ({25{sum_end}} & 25'(signed'(residual)))
                  | ({25{sum_gauge}} & 25'(signed'(y_value)));
    count_base  = ({10{select_first[0]}} & count_a) | ({10{select_first[1]}} & count_b)
                  | ({10{select_end[0]}} & crown_count_a) | ({10{select_end[1]}} & crown_count_b)
                  | ({10{select_gauge[0]}} & gauge_count_a) | ({10{select_gauge[1]}} & gauge_count_b);
    wide_sum    = wide_base + wide_term;
    narrow_sum  = narrow_base + narrow_term;
    count_next  = count_base + {9'd0, sum_first | sum_end | sum_gauge};
  end

  rpe_clock_gate u_first_gate_a (
    .clk        (clk),
    .enable     (clear_now[0] | (first_add & !rail1)),
    .test_enable(scan_en),
    .gated_clk  (first_clk_a)
  );

  rpe_clock_gate u_first_gate_b (
    .clk        (clk),
    .enable     (clear_now[1] | (first_add & rail1)),
    .test_enable(scan_en),
    .gated_clk  (first_clk_b)
  );

  rpe_clock_gate u_product_gate_a (
    .clk        (clk),
    .enable     (clear_now[0] | (product_add & !rail2)),
    .test_enable(scan_en),
    .gated_clk  (product_clk_a)
  );

  rpe_clock_gate u_product_gate_b (
    .clk        (clk),
    .enable     (clear_now[1] | (product_add & rail2)),
    .test_enable(scan_en),
    .gated_clk  (product_clk_b)
  );

  rpe_clock_gate u_crown_gate_a (
    .clk        (clk),
    .enable     (clear_now[2] | (crown_add & !rail2)),
    .test_enable(scan_en),
    .gated_clk  (crown_clk_a)
  );

  rpe_clock_gate u_crown_gate_b (
    .clk        (clk),
    .enable     (clear_now[2] | (crown_add & rail2)),
    .test_enable(scan_en),
    .gated_clk  (crown_clk_b)
  );

  rpe_clock_gate u_gauge_gate_a (
    .clk        (clk),
    .enable     (clear_now[2] | (gauge_add & !rail1)),
    .test_enable(scan_en),
    .gated_clk  (gauge_clk_a)
  );

  rpe_clock_gate u_gauge_gate_b (
    .clk        (clk),
    .enable     (clear_now[2] | (gauge_add & rail1)),
    .test_enable(scan_en),
    .gated_clk  (gauge_clk_b)
  );

  always_ff @(posedge first_clk_a or negedge rst_n) begin
    if (!rst_n) begin
      count_a      <= '0;
      sum_g2_reg_a <= '0;
      sum_g_reg_a  <= '0;
    end else begin
      count_a      <= count_next;
      sum_g2_reg_a <= wide_sum[39:0];
      sum_g_reg_a  <= narrow_sum;
    end
  end

  always_ff @(posedge first_clk_b or negedge rst_n) begin
    if (!rst_n) begin
      count_b      <= '0;
      sum_g2_reg_b <= '0;
      sum_g_reg_b  <= '0;
    end else begin
      count_b      <= count_next;
      sum_g2_reg_b <= wide_sum[39:0];
      sum_g_reg_b  <= narrow_sum;
    end
  end

  always_ff @(posedge product_clk_a or negedge rst_n) begin
    if (!rst_n) begin
      sum_gr_reg_a <= '0;
      sum_r_reg_a  <= '0;
    end else begin
      sum_gr_reg_a <= wide_sum;
      sum_r_reg_a  <= narrow_sum;
    end
  end

  always_ff @(posedge product_clk_b or negedge rst_n) begin
    if (!rst_n) begin
      sum_gr_reg_b <= '0;
      sum_r_reg_b  <= '0;
    end else begin
      sum_gr_reg_b <= wide_sum;
      sum_r_reg_b  <= narrow_sum;
    end
  end

  // Widen the sums to their formats
  // The registers are as wide as 512 points need.
  assign sum_g2_a = {2'b00, sum_g2_reg_a};
  assign sum_g2_b = {2'b00, sum_g2_reg_b};
  assign sum_g_a  = 26'(sum_g_reg_a);
  assign sum_g_b  = 26'(sum_g_reg_b);
  assign sum_gr_a = 42'(sum_gr_reg_a);
  assign sum_gr_b = 42'(sum_gr_reg_b);
  assign sum_r_a  = 26'(sum_r_reg_a);
  assign sum_r_b  = 26'(sum_r_reg_b);

  always_ff @(posedge crown_clk_a or negedge rst_n) begin
    if (!rst_n) begin
      crown_sum_a   <= '0;
      crown_count_a <= '0;
    end else begin
      crown_sum_a   <= narrow_sum;
      crown_count_a <= count_next;
    end
  end

  always_ff @(posedge crown_clk_b or negedge rst_n) begin
    if (!rst_n) begin
      crown_sum_b   <= '0;
      crown_count_b <= '0;
    end else begin
      crown_sum_b   <= narrow_sum;
      crown_count_b <= count_next;
    end
  end

  always_ff @(posedge gauge_clk_a or negedge rst_n) begin
    if (!rst_n) begin
      gauge_sum_a   <= '0;
      gauge_count_a <= '0;
    end else begin
      gauge_sum_a   <= narrow_sum;
      gauge_count_a <= count_next;
    end
  end

  always_ff @(posedge gauge_clk_b or negedge rst_n) begin
    if (!rst_n) begin
      gauge_sum_b   <= '0;
      gauge_count_b <= '0;
    end else begin
      gauge_sum_b   <= narrow_sum;
      gauge_count_b <= count_next;
    end
  end

  // Run the second pass of each rail in turn
  // Reads run ahead of the points, one a cycle. A valid word that comes back while
  // another one waits is dropped, and the reads go back to its row.
  // A tuser that starts a frame in a pass's buffer clears that rail's pass_rails bit. A pending
  // pass is then discarded, and a running one stops reading and drains into sums that the frame
  // record ignores.
  assign running       = pass_state == PASS_RUN;
  assign pass_cut      = running && !pass_rails[pass_rail];
  assign begin_rail    = !pass_pending[0];
  assign begin_enable  = (begin_rail ? enable_b : enable_a) && pass_rails[begin_rail];
  assign pass_latch    = pass_state == PASS_BEGIN && !clear_pending[2] && pass_pending != 2'b00 && begin_enable;
  assign read_request  = running && !read_finished && !held_valid && !pass_cut;
  assign read_grant    = read_request && (pass_rail ? pass_grant_b : pass_grant_a);
  assign read_valid    = flight_valid[1] && (pass_rail ? pass_data_valid_b : pass_data_valid_a);
  assign read_data     = pass_rail ? pass_data_b : pass_data_a;
  assign read_rewind   = read_valid && read_data[31] && held_valid;
  assign rail_pass_end = running && read_finished && flight_valid == 2'b00 && !held_valid
                         && !(valid0 && second0) && !(valid1 && second1) && !(valid2 && second2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_state    <= PASS_IDLE;
      pass_pending  <= '0;
      pass_rail     <= 1'b0;
      pass_buffer   <= '0;
      pass_done     <= 1'b0;
      read_row      <= '0;
      read_finished <= 1'b0;
      flight_valid  <= '0;
      flight_row_1  <= '0;
      flight_row_2  <= '0;
      held_valid    <= 1'b0;
      held_row      <= '0;
      held_column   <= '0;
    end else if (pass_start) begin
      pass_state   <= PASS_BEGIN;
      pass_pending <= pass_rails;
      pass_buffer  <= {pass_buffer_b, pass_buffer_a};
      pass_done    <= 1'b0;
      flight_valid <= '0;
      held_valid   <= 1'b0;
    end else begin
      pass_done <= 1'b0;

      // Discard the pass of a rail disabled or cut before its turn
      for (int rail = 0; rail < 2; rail++) begin
        if (!(running && pass_rail == rail[0]) && (!(rail == 0 ? enable_a : enable_b) || !pass_rails[rail])) begin
          pass_pending[rail] <= 1'b0;
        end
      end

      // Begin the next rail, or end, once the sums are clear
      if (pass_state == PASS_BEGIN && !clear_pending[2]) begin
        if (pass_pending == 2'b00) begin
          pass_state <= PASS_IDLE;
          pass_done  <= 1'b1;
        end else if (begin_enable) begin
          pass_state    <= PASS_RUN;
          pass_rail     <= begin_rail;
          read_row      <= '0;
          read_finished <= 1'b0;
        end
      end

      // Track the reads on their way
      flight_valid <= {flight_valid[0] && !read_rewind, read_grant};
      flight_row_1 <= read_row;
      flight_row_2 <= flight_row_1;
      if (read_rewind) begin
        read_row      <= flight_row_2;
        read_finished <= 1'b0;
      end else if (read_grant) begin
        read_row <= read_row + 9'd1;
        if (read_row == 9'd511) begin
          read_finished <= 1'b1;
        end
      end
      if (pass_cut) begin
        read_finished <= 1'b1;
      end

      // Hold a valid word until its slot
      if (read_valid && read_data[31] && !held_valid) begin
        held_valid  <= 1'b1;
        held_row    <= flight_row_2;
        held_column <= read_data[15:0];
      end else if (issue_second) begin
        held_valid <= 1'b0;
      end

      if (rail_pass_end) begin
        pass_state              <= PASS_BEGIN;
        pass_pending[pass_rail] <= 1'b0;
      end
    end
  end

  assign pass_busy_a        = pass_pending[0];
  assign pass_busy_b        = pass_pending[1];
  assign pass_read_a        = read_request && !pass_rail;
  assign pass_read_b        = read_request && pass_rail;
  assign pass_read_buffer_a = pass_buffer[0];
  assign pass_read_buffer_b = pass_buffer[1];
  assign pass_read_row_a    = read_row;
  assign pass_read_row_b    = read_row;

  // Latch the settings of the rail's last frame as its pass begins
  // Before the rail's next frame starts they are still the applied ones. The parity names the
  // frame here, since the rail is in the pass's frame or the next one. The frame after that
  // clears pass_rails, so no pass begins.
  assign pass_use_applied = (begin_rail ? current_buffer_b : current_buffer_a) == pass_buffer[begin_rail];

  rpe_clock_gate u_pass_gate (
    .clk        (clk),
    .enable     (pass_latch),
    .test_enable(scan_en),
    .gated_clk  (pass_clk)
  );

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_y0         <= '0;
      pass_dy         <= '0;
      pass_z0         <= '0;
      pass_dz         <= '0;
      pass_origin     <= '0;
      pass_shift      <= '0;
      pass_gate       <= '0;
      pass_crown_low  <= '0;
      pass_crown_high <= '0;
      pass_gauge_band <= '0;
    end else begin
      case ({begin_rail, pass_use_applied})
        2'b01: begin
          pass_y0         <= applied_y0_a;
          pass_dy         <= applied_dy_a;
          pass_z0         <= applied_z0_a;
          pass_dz         <= applied_dz_a;
          pass_origin     <= applied_origin_a;
          pass_shift      <= applied_pitch_shift_a;
          pass_gate       <= applied_outlier_gate_a;
          pass_crown_low  <= applied_crown_low_a;
          pass_crown_high <= applied_crown_high_a;
          pass_gauge_band <= applied_gauge_band_a;
        end
        2'b00: begin
          pass_y0         <= previous_y0_a;
          pass_dy         <= previous_dy_a;
          pass_z0         <= previous_z0_a;
          pass_dz         <= previous_dz_a;
          pass_origin     <= previous_origin_a;
          pass_shift      <= previous_pitch_shift_a;
          pass_gate       <= previous_outlier_gate_a;
          pass_crown_low  <= previous_crown_low_a;
          pass_crown_high <= previous_crown_high_a;
          pass_gauge_band <= previous_gauge_band_a;
        end
        2'b11: begin
          pass_y0         <= applied_y0_b;
          pass_dy         <= applied_dy_b;
          pass_z0         <= applied_z0_b;
          pass_dz         <= applied_dz_b;
          pass_origin     <= applied_origin_b;
          pass_shift      <= applied_pitch_shift_b;
          pass_gate       <= applied_outlier_gate_b;
          pass_crown_low  <= applied_crown_low_b;
          pass_crown_high <= applied_crown_high_b;
          pass_gauge_band <= applied_gauge_band_b;
        end
        default: begin
          pass_y0         <= previous_y0_b;
          pass_dy         <= previous_dy_b;
          pass_z0         <= previous_z0_b;
          pass_dz         <= previous_dz_b;
          pass_origin     <= previous_origin_b;
          pass_shift      <= previous_pitch_shift_b;
          pass_gate       <= previous_outlier_gate_b;
          pass_crown_low  <= previous_crown_low_b;
          pass_crown_high <= previous_crown_high_b;
          pass_gauge_band <= previous_gauge_band_b;
        end
      endcase
    end
  end

endmodule
