// Rail profile engine

module rpe #(
  parameter int CANDIDATES = 2
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_fabric,
  input  logic        rst_fabric_n,

  // Camera streams
  input  logic [63:0] cam_a_tdata,
  input  logic        cam_a_tvalid,
  input  logic        cam_a_tlast,
  input  logic        cam_a_tuser,
  output logic        cam_a_tready,
  input  logic [63:0] cam_b_tdata,
  input  logic        cam_b_tvalid,
  input  logic        cam_b_tlast,
  input  logic        cam_b_tuser,
  output logic        cam_b_tready,

  // Host stream
  input  logic [31:0] host_tdata,
  input  logic        host_tvalid,
  input  logic        host_tlast,
  output logic        host_tready,

  // Measurement stream
  output logic [63:0] meas_tdata,
  output logic        meas_tvalid,
  output logic        meas_tlast,
  input  logic        meas_tready,

  // Test
  input  logic        scan_en,
  input  logic        test_mode,
  // The scan chains are stitched in after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // Resets
  logic                  core_rst_n;
  logic                  fabric_rst_n;

  // Rail A events and peaks
  logic                  ev_beat_a;
  logic                  ev_frame_start_a;
  logic                  ev_row_end_a;
  logic [8:0]            ev_row_a;
  logic                  ev_frame_end_a;
  logic                  ev_frame_void_a;
  logic                  ev_in_frame_a;
  logic                  ev_short_row_a;
  logic                  pk_valid_a;
  logic [7:0]            pk_hit_a;
  logic [7:0][39:0]      pk_record_a;
  logic                  pk_row_end_a;
  logic                  pk_short_row_a;
  logic [8:0]            pk_row_a;

  // Rail A settings
  logic                  enable_a;
  logic                  trace_a;
  logic [7:0]            threshold_a;
  logic [7:0]            gate_a;
  logic [15:0]           y0_a;
  logic [15:0]           dy_a;
  logic [15:0]           z0_a;
  logic [15:0]           dz_a;
  logic [15:0]           origin_a;
  logic [3:0]            pitch_shift_a;
  logic [15:0]           outlier_gate_a;
  logic [15:0]           columns_per_mm_a;
  logic [15:0]           crown_low_a;
  logic [15:0]           crown_high_a;
  logic [15:0]           gauge_band_a;
  logic [15:0]           gauge_design_a;
  logic [15:0]           previous_y0_a;
  logic [15:0]           previous_dy_a;
  logic [15:0]           previous_z0_a;
  logic [15:0]           previous_dz_a;
  logic [15:0]           previous_origin_a;
  logic [3:0]            previous_pitch_shift_a;
  logic [15:0]           previous_outlier_gate_a;
  logic [15:0]           previous_crown_low_a;
  logic [15:0]           previous_crown_high_a;
  logic [15:0]           previous_gauge_band_a;
  logic [15:0]           frame_y0_a;
  logic [15:0]           frame_dy_a;
  logic [15:0]           frame_z0_a;
  logic [15:0]           frame_dz_a;
  logic [15:0]           frame_origin_a;
  logic [3:0]            frame_pitch_shift_a;
  logic [15:0]           frame_outlier_gate_a;

  // Rail A windows and points
  logic                  window_write_a;
  logic                  window_parity_a;
  logic                  window_open_a;
  logic [15:0]           window_column_a;
  logic                  point_valid_a;
  logic [8:0]            point_row_a;
  logic [31:0]           point_word_a;

  // Rail A memory ports
  logic                  outlier_write_a;
  logic [8:0]            outlier_row_a;
  logic                  outlier_buffer_a;
  logic                  window_read_a;
  logic                  window_read_buffer_a;
  logic [8:0]            window_read_row_a;
  logic                  window_grant_a;
  logic                  window_data_valid_a;
  logic [31:0]           window_data_a;
  logic                  pass_read_a;
  logic                  pass_read_buffer_a;
  logic [8:0]            pass_read_row_a;
  logic                  pass_grant_a;
  logic                  pass_data_valid_a;
  logic [31:0]           pass_data_a;
  logic                  profile_read_a;
  logic [8:0]            profile_index_a;
  logic                  profile_data_valid_a;
  logic [31:0]           profile_data_a;
  logic                  load_write_a;
  logic                  current_buffer_a;
  logic                  point_current_a;
  logic [1:0]            written_a;
  logic                  point_record_valid_a;
  logic [63:0]           point_record_data_a;

  // Rail A sums and offsets
  logic [9:0]            count_a;
  logic [41:0]           sum_g2_a;
  logic [25:0]           sum_g_a;
  logic [41:0]           sum_gr_a;
  logic [25:0]           sum_r_a;
  logic                  pass_busy_a;
  logic                  pass_buffer_a;
  logic [24:0]           crown_sum_a;
  logic [9:0]            crown_count_a;
  logic [24:0]           gauge_sum_a;
  logic [9:0]            gauge_count_a;
  logic [15:0]           offset_y_pred_a;
  logic [15:0]           offset_z_pred_a;
  logic [15:0]           offset_y_est_a;
  logic [15:0]           offset_z_est_a;
  logic [15:0]           shift_a;

  // Rail B events and peaks
  logic                  ev_beat_b;
  logic                  ev_frame_start_b;
  logic                  ev_row_end_b;
  logic [8:0]            ev_row_b;
  logic                  ev_frame_end_b;
  logic                  ev_frame_void_b;
  logic                  ev_in_frame_b;
  logic                  ev_short_row_b;
  logic                  pk_valid_b;
  logic [7:0]            pk_hit_b;
  logic [7:0][39:0]      pk_record_b;
  logic                  pk_row_end_b;
  logic                  pk_short_row_b;
  logic [8:0]            pk_row_b;

  // Rail B settings
  logic                  enable_b;
  logic                  trace_b;
  logic [7:0]            threshold_b;
  logic [7:0]            gate_b;
  logic [15:0]           y0_b;
  logic [15:0]           dy_b;
  logic [15:0]           z0_b;
  logic [15:0]           dz_b;
  logic [15:0]           origin_b;
  logic [3:0]            pitch_shift_b;
  logic [15:0]           outlier_gate_b;
  logic [15:0]           columns_per_mm_b;
  logic [15:0]           crown_low_b;
  logic [15:0]           crown_high_b;
  logic [15:0]           gauge_band_b;
  logic [15:0]           gauge_design_b;
  logic [15:0]           previous_y0_b;
  logic [15:0]           previous_dy_b;
  logic [15:0]           previous_z0_b;
  logic [15:0]           previous_dz_b;
  logic [15:0]           previous_origin_b;
  logic [3:0]            previous_pitch_shift_b;
  logic [15:0]           previous_outlier_gate_b;
  logic [15:0]           previous_crown_low_b;
  logic [15:0]           previous_crown_high_b;
  logic [15:0]           previous_gauge_band_b;
  logic [15:0]           frame_y0_b;
  logic [15:0]           frame_dy_b;
  logic [15:0]           frame_z0_b;
  logic [15:0]           frame_dz_b;
  logic [15:0]           frame_origin_b;
  logic [3:0]            frame_pitch_shift_b;
  logic [15:0]           frame_outlier_gate_b;

  // Rail B windows and points
  logic                  window_write_b;
  logic                  window_parity_b;
  logic                  window_open_b;
  logic [15:0]           window_column_b;
  logic                  point_valid_b;
  logic [8:0]            point_row_b;
  logic [31:0]           point_word_b;

  // Rail B memory ports
  logic                  outlier_write_b;
  logic [8:0]            outlier_row_b;
  logic                  outlier_buffer_b;
  logic                  window_read_b;
  logic                  window_read_buffer_b;
  logic [8:0]            window_read_row_b;
  logic                  window_grant_b;
  logic                  window_data_valid_b;
  logic [31:0]           window_data_b;
  logic                  pass_read_b;
  logic                  pass_read_buffer_b;
  logic [8:0]            pass_read_row_b;
  logic                  pass_grant_b;
  logic                  pass_data_valid_b;
  logic [31:0]           pass_data_b;
  logic                  profile_read_b;
  logic [8:0]            profile_index_b;
  logic                  profile_data_valid_b;
  logic [31:0]           profile_data_b;
  logic                  load_write_b;
  logic                  current_buffer_b;
  logic                  point_current_b;
  logic [1:0]            written_b;
  logic                  point_record_valid_b;
  logic [63:0]           point_record_data_b;

  // Rail B sums and offsets
  logic [9:0]            count_b;
  logic [41:0]           sum_g2_b;
  logic [25:0]           sum_g_b;
  logic [41:0]           sum_gr_b;
  logic [25:0]           sum_r_b;
  logic                  pass_busy_b;
  logic                  pass_buffer_b;
  logic [24:0]           crown_sum_b;
  logic [9:0]            crown_count_b;
  logic [24:0]           gauge_sum_b;
  logic [9:0]            gauge_count_b;
  logic [15:0]           offset_y_pred_b;
  logic [15:0]           offset_z_pred_b;
  logic [15:0]           offset_y_est_b;
  logic [15:0]           offset_z_est_b;
  logic [15:0]           shift_b;

  // Host path
  logic                  write_side_rst_n;
  logic                  read_side_rst_n;
  logic                  fifo_write;
  logic [32:0]           fifo_write_data;
  logic [4:0]            fifo_level;
  logic                  fifo_valid;
  logic [32:0]           fifo_data;
  logic                  fifo_read;
  logic [8:0]            load_index;
  logic [31:0]           load_data;
  logic [15:0]           dropped_packets;

  // Pose settings and inertial sample
  logic [9:0]            minimum_points;
  logic [7:0]            open_count;
  logic [31:0]           minimum_pivot;
  logic [31:0]           measurement_noise;
  logic [31:0]           offset_noise;
  logic [31:0]           rate_noise;
  logic [31:0]           gauge_base;
  logic [31:0]           rate_change_0;
  logic [31:0]           rate_change_1;
  logic [31:0]           rate_change_2;
  logic [31:0]           vertical_reference;

  // Pose update
  logic                  update_done;
  logic                  windows_forced_open;
  logic                  reacquire_a;
  logic                  reacquire_b;
  logic [1:0]            present;
  logic [15:0]           update_number;
  logic [11:0]           update_status;
  logic                  pass_start;
  logic [1:0]            pass_rails;
  logic                  pass_done;
  logic [31:0]           pose_x0;
  logic [31:0]           pose_x1;
  logic [31:0]           pose_x2;

  // Records
  logic                  frame_record_valid;
  logic [255:0]          frame_record_data;
  logic                  pose_record_valid;
  logic [191:0]          pose_record_data;

  // Synchronize the resets
  rpe_reset_sync u_reset_core (
    .clk      (clk_core),
    .rst_in_n (rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_n)
  );

  rpe_reset_sync u_reset_fabric (
    .clk      (clk_fabric),
    .rst_in_n (rst_fabric_n),
    .test_mode(test_mode),
    .rst_out_n(fabric_rst_n)
  );

  // Accept camera beats whenever the core domain is out of reset
  // Each tready comes from a flop of its own beside its camera pins, because
  // the synchronized reset drives every core register and cannot meet the
  // 3.4 ns output budget. It rises one edge after the core reset releases.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cam_a_tready <= 1'b0;
      cam_b_tready <= 1'b0;
    end else begin
      cam_a_tready <= 1'b1;
      cam_b_tready <= 1'b1;
    end
  end

  // Rail A stripe front end
  rpe_stripe_front u_front_a (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .cam_tdata     (cam_a_tdata),
    .cam_tvalid    (cam_a_tvalid),
    .cam_tlast     (cam_a_tlast),
    .cam_tuser     (cam_a_tuser),
    .threshold     (threshold_a),
    .ev_beat       (ev_beat_a),
    .ev_frame_start(ev_frame_start_a),
    .ev_row_end    (ev_row_end_a),
    .ev_row        (ev_row_a),
    .ev_frame_end  (ev_frame_end_a),
    .ev_frame_void (ev_frame_void_a),
    .ev_in_frame   (ev_in_frame_a),
    .ev_short_row  (ev_short_row_a),
    .pk_valid      (pk_valid_a),
    .pk_hit        (pk_hit_a),
    .pk_record     (pk_record_a),
    .pk_row_end    (pk_row_end_a),
    .pk_short_row  (pk_short_row_a),
    .pk_row        (pk_row_a)
  );

  // Rail A candidate network
  rpe_candidate_net #(
    .CANDIDATES(CANDIDATES)
  ) u_cand_a (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .enable       (enable_a),
    .gate         (gate_a),
    .pk_valid     (pk_valid_a),
    .pk_hit       (pk_hit_a),
    .pk_record    (pk_record_a),
    .pk_row_end   (pk_row_end_a),
    .pk_short_row (pk_short_row_a),
    .pk_row       (pk_row_a),
    .window_write (window_write_a),
    .window_parity(window_parity_a),
    .window_open  (window_open_a),
    .window_column(window_column_a),
    .point_valid  (point_valid_a),
    .point_row    (point_row_a),
    .point_word   (point_word_a)
  );

  // Rail A point buffers and design profile
  rpe_rail_memory #(
    .RAIL(1'b0)
  ) u_mem_a (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .enable            (enable_a),
    .trace             (trace_a),
    .ev_row_end        (ev_row_end_a),
    .ev_short_row      (ev_short_row_a),
    .ev_frame_start    (ev_frame_start_a),
    .ev_frame_end      (ev_frame_end_a),
    .ev_frame_void     (ev_frame_void_a),
    .point_valid       (point_valid_a),
    .point_row         (point_row_a),
    .point_word        (point_word_a),
    .outlier_write     (outlier_write_a),
    .outlier_row       (outlier_row_a),
    .outlier_buffer    (outlier_buffer_a),
    .window_read       (window_read_a),
    .window_read_buffer(window_read_buffer_a),
    .window_read_row   (window_read_row_a),
    .window_grant      (window_grant_a),
    .window_data_valid (window_data_valid_a),
    .window_data       (window_data_a),
    .pass_read         (pass_read_a),
    .pass_read_buffer  (pass_read_buffer_a),
    .pass_read_row     (pass_read_row_a),
    .pass_grant        (pass_grant_a),
    .pass_data_valid   (pass_data_valid_a),
    .pass_data         (pass_data_a),
    .profile_read      (profile_read_a),
    .profile_index     (profile_index_a),
    .profile_data_valid(profile_data_valid_a),
    .profile_data      (profile_data_a),
    .load_write        (load_write_a),
    .load_index        (load_index),
    .load_data         (load_data),
    .point_buffer      (),
    .point_current     (point_current_a),
    .current_buffer    (current_buffer_a),
    .written           (written_a),
    .record_valid      (point_record_valid_a),
    .record_data       (point_record_data_a)
  );

  // Rail B stripe front end
  rpe_stripe_front u_front_b (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .cam_tdata     (cam_b_tdata),
    .cam_tvalid    (cam_b_tvalid),
    .cam_tlast     (cam_b_tlast),
    .cam_tuser     (cam_b_tuser),
    .threshold     (threshold_b),
    .ev_beat       (ev_beat_b),
    .ev_frame_start(ev_frame_start_b),
    .ev_row_end    (ev_row_end_b),
    .ev_row        (ev_row_b),
    .ev_frame_end  (ev_frame_end_b),
    .ev_frame_void (ev_frame_void_b),
    .ev_in_frame   (ev_in_frame_b),
    .ev_short_row  (ev_short_row_b),
    .pk_valid      (pk_valid_b),
    .pk_hit        (pk_hit_b),
    .pk_record     (pk_record_b),
    .pk_row_end    (pk_row_end_b),
    .pk_short_row  (pk_short_row_b),
    .pk_row        (pk_row_b)
  );

  // Rail B candidate network
  rpe_candidate_net #(
    .CANDIDATES(CANDIDATES)
  ) u_cand_b (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .enable       (enable_b),
    .gate         (gate_b),
    .pk_valid     (pk_valid_b),
    .pk_hit       (pk_hit_b),
    .pk_record    (pk_record_b),
    .pk_row_end   (pk_row_end_b),
    .pk_short_row (pk_short_row_b),
    .pk_row       (pk_row_b),
    .window_write (window_write_b),
    .window_parity(window_parity_b),
    .window_open  (window_open_b),
    .window_column(window_column_b),
    .point_valid  (point_valid_b),
    .point_row    (point_row_b),
    .point_word   (point_word_b)
  );

  // Rail B point buffers and design profile
  rpe_rail_memory #(
    .RAIL(1'b1)
  ) u_mem_b (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .enable            (enable_b),
    .trace             (trace_b),
    .ev_row_end        (ev_row_end_b),
    .ev_short_row      (ev_short_row_b),
    .ev_frame_start    (ev_frame_start_b),
    .ev_frame_end      (ev_frame_end_b),
    .ev_frame_void     (ev_frame_void_b),
    .point_valid       (point_valid_b),
    .point_row         (point_row_b),
    .point_word        (point_word_b),
    .outlier_write     (outlier_write_b),
    .outlier_row       (outlier_row_b),
    .outlier_buffer    (outlier_buffer_b),
    .window_read       (window_read_b),
    .window_read_buffer(window_read_buffer_b),
    .window_read_row   (window_read_row_b),
    .window_grant      (window_grant_b),
    .window_data_valid (window_data_valid_b),
    .window_data       (window_data_b),
    .pass_read         (pass_read_b),
    .pass_read_buffer  (pass_read_buffer_b),
    .pass_read_row     (pass_read_row_b),
    .pass_grant        (pass_grant_b),
    .pass_data_valid   (pass_data_valid_b),
    .pass_data         (pass_data_b),
    .profile_read      (profile_read_b),
    .profile_index     (profile_index_b),
    .profile_data_valid(profile_data_valid_b),
    .profile_data      (profile_data_b),
    .load_write        (load_write_b),
    .load_index        (load_index),
    .load_data         (load_data),
    .point_buffer      (),
    .point_current     (point_current_b),
    .current_buffer    (current_buffer_b),
    .written           (written_b),
    .record_valid      (point_record_valid_b),
    .record_data       (point_record_data_b)
  );

  // Give the first pass the calibration of the rail's last enabled frame
  // An immediate disable at a frame end applies while the last row's point is still on its way
  // to the residual unit. While the rail is disabled, rpe_config's previous copy holds the
  // settings that the disable replaced.
  assign frame_y0_a             = enable_a ? y0_a : previous_y0_a;
  assign frame_dy_a             = enable_a ? dy_a : previous_dy_a;
  assign frame_z0_a             = enable_a ? z0_a : previous_z0_a;
  assign frame_dz_a             = enable_a ? dz_a : previous_dz_a;
  assign frame_origin_a         = enable_a ? origin_a : previous_origin_a;
  assign frame_pitch_shift_a    = enable_a ? pitch_shift_a : previous_pitch_shift_a;
  assign frame_outlier_gate_a   = enable_a ? outlier_gate_a : previous_outlier_gate_a;

  assign frame_y0_b             = enable_b ? y0_b : previous_y0_b;
  assign frame_dy_b             = enable_b ? dy_b : previous_dy_b;
  assign frame_z0_b             = enable_b ? z0_b : previous_z0_b;
  assign frame_dz_b             = enable_b ? dz_b : previous_dz_b;
  assign frame_origin_b         = enable_b ? origin_b : previous_origin_b;
  assign frame_pitch_shift_b    = enable_b ? pitch_shift_b : previous_pitch_shift_b;
  assign frame_outlier_gate_b   = enable_b ? outlier_gate_b : previous_outlier_gate_b;

  // Residual unit of both rails
  rpe_residual u_resid (
    .clk                    (clk_core),
    .rst_n                  (core_rst_n),
    .scan_en                (scan_en),
    .point_valid_a          (point_valid_a),
    .point_row_a            (point_row_a),
    .point_word_a           (point_word_a),
    .point_current_a        (point_current_a),
    .ev_frame_start_a       (ev_frame_start_a),
    .current_buffer_a       (current_buffer_a),
    .enable_a               (enable_a),
    .point_valid_b          (point_valid_b),
    .point_row_b            (point_row_b),
    .point_word_b           (point_word_b),
    .point_current_b        (point_current_b),
    .ev_frame_start_b       (ev_frame_start_b),
    .current_buffer_b       (current_buffer_b),
    .enable_b               (enable_b),
    .applied_y0_a           (frame_y0_a),
    .applied_dy_a           (frame_dy_a),
    .applied_z0_a           (frame_z0_a),
    .applied_dz_a           (frame_dz_a),
    .applied_origin_a       (frame_origin_a),
    .applied_pitch_shift_a  (frame_pitch_shift_a),
    .applied_outlier_gate_a (frame_outlier_gate_a),
    .applied_crown_low_a    (crown_low_a),
    .applied_crown_high_a   (crown_high_a),
    .applied_gauge_band_a   (gauge_band_a),
    .applied_y0_b           (frame_y0_b),
    .applied_dy_b           (frame_dy_b),
    .applied_z0_b           (frame_z0_b),
    .applied_dz_b           (frame_dz_b),
    .applied_origin_b       (frame_origin_b),
    .applied_pitch_shift_b  (frame_pitch_shift_b),
    .applied_outlier_gate_b (frame_outlier_gate_b),
    .applied_crown_low_b    (crown_low_b),
    .applied_crown_high_b   (crown_high_b),
    .applied_gauge_band_b   (gauge_band_b),
    .previous_y0_a          (previous_y0_a),
    .previous_dy_a          (previous_dy_a),
    .previous_z0_a          (previous_z0_a),
    .previous_dz_a          (previous_dz_a),
    .previous_origin_a      (previous_origin_a),
    .previous_pitch_shift_a (previous_pitch_shift_a),
    .previous_outlier_gate_a(previous_outlier_gate_a),
    .previous_crown_low_a   (previous_crown_low_a),
    .previous_crown_high_a  (previous_crown_high_a),
    .previous_gauge_band_a  (previous_gauge_band_a),
    .previous_y0_b          (previous_y0_b),
    .previous_dy_b          (previous_dy_b),
    .previous_z0_b          (previous_z0_b),
    .previous_dz_b          (previous_dz_b),
    .previous_origin_b      (previous_origin_b),
    .previous_pitch_shift_b (previous_pitch_shift_b),
    .previous_outlier_gate_b(previous_outlier_gate_b),
    .previous_crown_low_b   (previous_crown_low_b),
    .previous_crown_high_b  (previous_crown_high_b),
    .previous_gauge_band_b  (previous_gauge_band_b),
    .offset_y_pred_a        (offset_y_pred_a),
    .offset_z_pred_a        (offset_z_pred_a),
    .offset_y_est_a         (offset_y_est_a),
    .offset_z_est_a         (offset_z_est_a),
    .offset_y_pred_b        (offset_y_pred_b),
    .offset_z_pred_b        (offset_z_pred_b),
    .offset_y_est_b         (offset_y_est_b),
    .offset_z_est_b         (offset_z_est_b),
    .reacquire_a            (reacquire_a),
    .reacquire_b            (reacquire_b),
    .count_a                (count_a),
    .sum_g2_a               (sum_g2_a),
    .sum_g_a                (sum_g_a),
    .sum_gr_a               (sum_gr_a),
    .sum_r_a                (sum_r_a),
    .count_b                (count_b),
    .sum_g2_b               (sum_g2_b),
    .sum_g_b                (sum_g_b),
    .sum_gr_b               (sum_gr_b),
    .sum_r_b                (sum_r_b),
    .outlier_write_a        (outlier_write_a),
    .outlier_row_a          (outlier_row_a),
    .outlier_buffer_a       (outlier_buffer_a),
    .outlier_write_b        (outlier_write_b),
    .outlier_row_b          (outlier_row_b),
    .outlier_buffer_b       (outlier_buffer_b),
    .pass_start             (pass_start),
    .pass_rails             (pass_rails),
    .pass_buffer_a          (pass_buffer_a),
    .pass_buffer_b          (pass_buffer_b),
    .pass_busy_a            (pass_busy_a),
    .pass_busy_b            (pass_busy_b),
    .pass_done              (pass_done),
    .crown_sum_a            (crown_sum_a),
    .crown_count_a          (crown_count_a),
    .gauge_sum_a            (gauge_sum_a),
    .gauge_count_a          (gauge_count_a),
    .crown_sum_b            (crown_sum_b),
    .crown_count_b          (crown_count_b),
    .gauge_sum_b            (gauge_sum_b),
    .gauge_count_b          (gauge_count_b),
    .pass_read_a            (pass_read_a),
    .pass_read_buffer_a     (pass_read_buffer_a),
    .pass_read_row_a        (pass_read_row_a),
    .pass_grant_a           (pass_grant_a),
    .pass_data_valid_a      (pass_data_valid_a),
    .pass_data_a            (pass_data_a),
    .pass_read_b            (pass_read_b),
    .pass_read_buffer_b     (pass_read_buffer_b),
    .pass_read_row_b        (pass_read_row_b),
    .pass_grant_b           (pass_grant_b),
    .pass_data_valid_b      (pass_data_valid_b),
    .pass_data_b            (pass_data_b),
    .profile_read_a         (profile_read_a),
    .profile_index_a        (profile_index_a),
    .profile_data_valid_a   (profile_data_valid_a),
    .profile_data_a         (profile_data_a),
    .profile_read_b         (profile_read_b),
    .profile_index_b        (profile_index_b),
    .profile_data_valid_b   (profile_data_valid_b),
    .profile_data_b         (profile_data_b)
  );

  // Pose filter
  rpe_pose_filter u_pose (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .enable_a           (enable_a),
    .ev_frame_end_a     (ev_frame_end_a),
    .ev_frame_void_a    (ev_frame_void_a),
    .ev_frame_start_a   (ev_frame_start_a),
    .written_a          (written_a),
    .current_buffer_a   (current_buffer_a),
    .enable_b           (enable_b),
    .ev_frame_end_b     (ev_frame_end_b),
    .ev_frame_void_b    (ev_frame_void_b),
    .ev_frame_start_b   (ev_frame_start_b),
    .written_b          (written_b),
    .current_buffer_b   (current_buffer_b),
    .count_a            (count_a),
    .sum_g2_a           (sum_g2_a),
    .sum_g_a            (sum_g_a),
    .sum_gr_a           (sum_gr_a),
    .sum_r_a            (sum_r_a),
    .count_b            (count_b),
    .sum_g2_b           (sum_g2_b),
    .sum_g_b            (sum_g_b),
    .sum_gr_b           (sum_gr_b),
    .sum_r_b            (sum_r_b),
    .minimum_points     (minimum_points),
    .open_count         (open_count),
    .minimum_pivot      (minimum_pivot),
    .measurement_noise  (measurement_noise),
    .offset_noise       (offset_noise),
    .rate_noise         (rate_noise),
    .gauge_base         (gauge_base),
    .rate_change_0      (rate_change_0),
    .rate_change_1      (rate_change_1),
    .rate_change_2      (rate_change_2),
    .vertical_reference (vertical_reference),
    .columns_per_mm_a   (columns_per_mm_a),
    .columns_per_mm_b   (columns_per_mm_b),
    .gauge_design_a     (gauge_design_a),
    .gauge_design_b     (gauge_design_b),
    .offset_y_pred_a    (offset_y_pred_a),
    .offset_z_pred_a    (offset_z_pred_a),
    .offset_y_est_a     (offset_y_est_a),
    .offset_z_est_a     (offset_z_est_a),
    .offset_y_pred_b    (offset_y_pred_b),
    .offset_z_pred_b    (offset_z_pred_b),
    .offset_y_est_b     (offset_y_est_b),
    .offset_z_est_b     (offset_z_est_b),
    .shift_a            (shift_a),
    .shift_b            (shift_b),
    .windows_forced_open(windows_forced_open),
    .reacquire_a        (reacquire_a),
    .reacquire_b        (reacquire_b),
    .update_done        (update_done),
    .present            (present),
    .update_number      (update_number),
    .update_status      (update_status),
    .pass_start         (pass_start),
    .pass_rails         (pass_rails),
    .pass_buffer_a      (pass_buffer_a),
    .pass_buffer_b      (pass_buffer_b),
    .pass_done          (pass_done),
    .pass_busy_a        (pass_busy_a),
    .pass_busy_b        (pass_busy_b),
    .crown_sum_a        (crown_sum_a),
    .crown_count_a      (crown_count_a),
    .gauge_sum_a        (gauge_sum_a),
    .gauge_count_a      (gauge_count_a),
    .crown_sum_b        (crown_sum_b),
    .crown_count_b      (crown_count_b),
    .gauge_sum_b        (gauge_sum_b),
    .gauge_count_b      (gauge_count_b),
    .frame_record_valid (frame_record_valid),
    .frame_record_data  (frame_record_data),
    .pose_x0            (pose_x0),
    .pose_x1            (pose_x1),
    .pose_x2            (pose_x2)
  );

  // Window generator
  rpe_window_gen u_window (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .enable_a            (enable_a),
    .ev_row_end_a        (ev_row_end_a),
    .ev_row_a            (ev_row_a),
    .ev_short_row_a      (ev_short_row_a),
    .ev_frame_start_a    (ev_frame_start_a),
    .ev_frame_end_a      (ev_frame_end_a),
    .ev_frame_void_a     (ev_frame_void_a),
    .current_buffer_a    (current_buffer_a),
    .written_a           (written_a),
    .enable_b            (enable_b),
    .ev_row_end_b        (ev_row_end_b),
    .ev_row_b            (ev_row_b),
    .ev_short_row_b      (ev_short_row_b),
    .ev_frame_start_b    (ev_frame_start_b),
    .ev_frame_end_b      (ev_frame_end_b),
    .ev_frame_void_b     (ev_frame_void_b),
    .current_buffer_b    (current_buffer_b),
    .written_b           (written_b),
    .update_done         (update_done),
    .present             (present),
    .shift_a             (shift_a),
    .shift_b             (shift_b),
    .windows_forced_open (windows_forced_open),
    .pose_x0             (pose_x0),
    .pose_x1             (pose_x1),
    .pose_x2             (pose_x2),
    .update_number       (update_number),
    .update_status       (update_status),
    .window_write_a      (window_write_a),
    .window_parity_a     (window_parity_a),
    .window_open_a       (window_open_a),
    .window_column_a     (window_column_a),
    .window_write_b      (window_write_b),
    .window_parity_b     (window_parity_b),
    .window_open_b       (window_open_b),
    .window_column_b     (window_column_b),
    .window_read_a       (window_read_a),
    .window_read_buffer_a(window_read_buffer_a),
    .window_read_row_a   (window_read_row_a),
    .window_grant_a      (window_grant_a),
    .window_data_valid_a (window_data_valid_a),
    .window_data_a       (window_data_a),
    .window_read_b       (window_read_b),
    .window_read_buffer_b(window_read_buffer_b),
    .window_read_row_b   (window_read_row_b),
    .window_grant_b      (window_grant_b),
    .window_data_valid_b (window_data_valid_b),
    .window_data_b       (window_data_b),
    .pose_record_valid   (pose_record_valid),
    .pose_record_data    (pose_record_data)
  );

  // Host receiver on the fabric clock
  rpe_host_rx u_host (
    .clk        (clk_fabric),
    .rst_n      (write_side_rst_n),
    .host_tdata (host_tdata),
    .host_tvalid(host_tvalid),
    .host_tlast (host_tlast),
    .host_tready(host_tready),
    .fifo_write (fifo_write),
    .fifo_data  (fifo_write_data),
    .fifo_level (fifo_level)
  );

  // Host FIFO into the core clock
  rpe_async_fifo #(
    .WIDTH(33)
  ) u_host_fifo (
    .write_clk       (clk_fabric),
    .write_rst_n     (fabric_rst_n),
    .read_clk        (clk_core),
    .read_rst_n      (core_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .write_side_rst_n(write_side_rst_n),
    .write_valid     (fifo_write),
    .write_data      (fifo_write_data),
    .write_level     (fifo_level),
    .read_side_rst_n (read_side_rst_n),
    .read_valid      (fifo_valid),
    .read_data       (fifo_data),
    .read_ready      (fifo_read)
  );

  // Packet decoder and settings
  rpe_config u_config (
    .clk                    (clk_core),
    .rst_n                  (core_rst_n),
    .host_rst_n             (read_side_rst_n),
    .scan_en                (scan_en),
    .fifo_valid             (fifo_valid),
    .fifo_data              (fifo_data),
    .fifo_read              (fifo_read),
    .ev_frame_start_a       (ev_frame_start_a),
    .ev_in_frame_a          (ev_in_frame_a),
    .ev_beat_a              (ev_beat_a),
    .pass_busy_a            (pass_busy_a),
    .ev_frame_start_b       (ev_frame_start_b),
    .ev_in_frame_b          (ev_in_frame_b),
    .ev_beat_b              (ev_beat_b),
    .pass_busy_b            (pass_busy_b),
    .enable_a               (enable_a),
    .trace_a                (trace_a),
    .threshold_a            (threshold_a),
    .gate_a                 (gate_a),
    .y0_a                   (y0_a),
    .dy_a                   (dy_a),
    .z0_a                   (z0_a),
    .dz_a                   (dz_a),
    .origin_a               (origin_a),
    .pitch_shift_a          (pitch_shift_a),
    .outlier_gate_a         (outlier_gate_a),
    .columns_per_mm_a       (columns_per_mm_a),
    .crown_low_a            (crown_low_a),
    .crown_high_a           (crown_high_a),
    .gauge_band_a           (gauge_band_a),
    .gauge_design_a         (gauge_design_a),
    .previous_y0_a          (previous_y0_a),
    .previous_dy_a          (previous_dy_a),
    .previous_z0_a          (previous_z0_a),
    .previous_dz_a          (previous_dz_a),
    .previous_origin_a      (previous_origin_a),
    .previous_pitch_shift_a (previous_pitch_shift_a),
    .previous_outlier_gate_a(previous_outlier_gate_a),
    .previous_crown_low_a   (previous_crown_low_a),
    .previous_crown_high_a  (previous_crown_high_a),
    .previous_gauge_band_a  (previous_gauge_band_a),
    .enable_b               (enable_b),
    .trace_b                (trace_b),
    .threshold_b            (threshold_b),
    .gate_b                 (gate_b),
    .y0_b                   (y0_b),
    .dy_b                   (dy_b),
    .z0_b                   (z0_b),
    .dz_b                   (dz_b),
    .origin_b               (origin_b),
    .pitch_shift_b          (pitch_shift_b),
    .outlier_gate_b         (outlier_gate_b),
    .columns_per_mm_b       (columns_per_mm_b),
    .crown_low_b            (crown_low_b),
    .crown_high_b           (crown_high_b),
    .gauge_band_b           (gauge_band_b),
    .gauge_design_b         (gauge_design_b),
    .previous_y0_b          (previous_y0_b),
    .previous_dy_b          (previous_dy_b),
    .previous_z0_b          (previous_z0_b),
    .previous_dz_b          (previous_dz_b),
    .previous_origin_b      (previous_origin_b),
    .previous_pitch_shift_b (previous_pitch_shift_b),
    .previous_outlier_gate_b(previous_outlier_gate_b),
    .previous_crown_low_b   (previous_crown_low_b),
    .previous_crown_high_b  (previous_crown_high_b),
    .previous_gauge_band_b  (previous_gauge_band_b),
    .minimum_points         (minimum_points),
    .open_count             (open_count),
    .minimum_pivot          (minimum_pivot),
    .measurement_noise      (measurement_noise),
    .offset_noise           (offset_noise),
    .rate_noise             (rate_noise),
    .gauge_base             (gauge_base),
    .rate_change_0          (rate_change_0),
    .rate_change_1          (rate_change_1),
    .rate_change_2          (rate_change_2),
    .vertical_reference     (vertical_reference),
    .load_write_a           (load_write_a),
    .load_write_b           (load_write_b),
    .load_index             (load_index),
    .load_data              (load_data),
    .dropped_packets        (dropped_packets)
  );

  // Measurement stream formatter
  rpe_meas_tx u_meas (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .frame_record_valid  (frame_record_valid),
    .frame_record_data   (frame_record_data),
    .pose_record_valid   (pose_record_valid),
    .pose_record_data    (pose_record_data),
    .point_record_valid_a(point_record_valid_a),
    .point_record_data_a (point_record_data_a),
    .point_record_valid_b(point_record_valid_b),
    .point_record_data_b (point_record_data_b),
    .dropped_packets     (dropped_packets),
    .meas_tdata          (meas_tdata),
    .meas_tvalid         (meas_tvalid),
    .meas_tlast          (meas_tlast),
    .meas_tready         (meas_tready)
  );

  // Leave the scan outputs to the scan insertion
  assign scan_out = '0;

endmodule
