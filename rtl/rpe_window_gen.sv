// Window generator
module rpe_window_gen (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enable_a,
  input  logic         ev_row_end_a,
  input  logic [8:0]   ev_row_a,
  // A short row ends like any row, so its flag is not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         ev_short_row_a,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         ev_frame_start_a,
  input  logic         ev_frame_end_a,
  input  logic         ev_frame_void_a,
  input  logic         current_buffer_a,
  input  logic [1:0]   written_a,
  input  logic         enable_b,
  input  logic         ev_row_end_b,
  input  logic [8:0]   ev_row_b,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         ev_short_row_b,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         ev_frame_start_b,
  input  logic         ev_frame_end_b,
  input  logic         ev_frame_void_b,
  input  logic         current_buffer_b,
  input  logic [1:0]   written_b,
  input  logic         update_done,
  input  logic [1:0]   present,
  input  logic [15:0]  shift_a,
  input  logic [15:0]  shift_b,
  input  logic         windows_forced_open,
  input  logic [15:0]  update_number,
  input  logic [11:0]  update_status,
  input  logic [31:0]  pose_x0,
  input  logic [31:0]  pose_x1,
  input  logic [31:0]  pose_x2,
  output logic         window_write_a,
  output logic         window_parity_a,
  output logic         window_open_a,
  output logic [15:0]  window_column_a,
  output logic         window_write_b,
  output logic         window_parity_b,
  output logic         window_open_b,
  output logic [15:0]  window_column_b,
  output logic         window_read_a,
  output logic         window_read_buffer_a,
  output logic [8:0]   window_read_row_a,
  input  logic         window_grant_a,
  input  logic         window_data_valid_a,
  input  logic [31:0]  window_data_a,
  output logic         window_read_b,
  output logic         window_read_buffer_b,
  output logic [8:0]   window_read_row_b,
  input  logic         window_grant_b,
  input  logic         window_data_valid_b,
  input  logic [31:0]  window_data_b,
  output logic         pose_record_valid,
  output logic [191:0] pose_record_data
);

  logic [1:0]  prepared;
  logic [15:0] latency_a;
  logic [15:0] latency_b;

  rpe_window_rail u_rail_a (
    .clk                 (clk),
    .rst_n               (rst_n),
    .enable              (enable_a),
    .ev_row_end          (ev_row_end_a),
    .ev_row              (ev_row_a),
    .ev_frame_start      (ev_frame_start_a),
    .ev_frame_end        (ev_frame_end_a),
    .ev_frame_void       (ev_frame_void_a),
    .current_buffer      (current_buffer_a),
    .written             (written_a),
    .prepare_update      (update_done && present[0]),
    .shift               (shift_a),
    .windows_forced_open (windows_forced_open),
    .window_write        (window_write_a),
    .window_parity       (window_parity_a),
    .window_open         (window_open_a),
    .window_column       (window_column_a),
    .window_read         (window_read_a),
    .window_read_buffer  (window_read_buffer_a),
    .window_read_row     (window_read_row_a),
    .window_grant        (window_grant_a),
    .window_data_valid   (window_data_valid_a),
    .window_data         (window_data_a),
    .update_prepared     (prepared[0]),
    .latency             (latency_a)
  );

  rpe_window_rail u_rail_b (
    .clk                 (clk),
    .rst_n               (rst_n),
    .enable              (enable_b),
    .ev_row_end          (ev_row_end_b),
    .ev_row              (ev_row_b),
    .ev_frame_start      (ev_frame_start_b),
    .ev_frame_end        (ev_frame_end_b),
    .ev_frame_void       (ev_frame_void_b),
    .current_buffer      (current_buffer_b),
    .written             (written_b),
    .prepare_update      (update_done && present[1]),
    .shift               (shift_b),
    .windows_forced_open (windows_forced_open),
    .window_write        (window_write_b),
    .window_parity       (window_parity_b),
    .window_open         (window_open_b),
    .window_column       (window_column_b),
    .window_read         (window_read_b),
    .window_read_buffer  (window_read_buffer_b),
    .window_read_row     (window_read_row_b),
    .window_grant        (window_grant_b),
    .window_data_valid   (window_data_valid_b),
    .window_data         (window_data_b),
    .update_prepared     (prepared[1]),
    .latency             (latency_b)
  );

  // Send the pose record once the present rails have their first windows
  logic record_pending;
  logic [1:0] record_rails;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_pending <= 1'b0;
      record_rails <= '0;
      pose_record_valid <= 1'b0;
    end else begin
      pose_record_valid <= 1'b0;
      if (update_done) begin
        record_pending <= 1'b1;
        record_rails <= present;
      end else if (record_pending && ((prepared | ~record_rails) == 2'b11)) begin
        record_pending <= 1'b0;
        pose_record_valid <= 1'b1;
      end
    end
  end

  assign pose_record_data[63:0] = {4'd2, update_number, update_status & 12'h41F,
                                   record_rails[0] ? latency_a : 16'hFFFF,
                                   record_rails[1] ? latency_b : 16'hFFFF};
  assign pose_record_data[127:64] = {pose_x0, pose_x1};
  assign pose_record_data[191:128] = {pose_x2, shift_a, shift_b};

endmodule
