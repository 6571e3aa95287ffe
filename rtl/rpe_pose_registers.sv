// Pose register file
module rpe_pose_registers
  import rpe_pose_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [5:0]  write_select,
  input  logic [31:0] write_data,
  input  logic [5:0]  read_select,
  output logic [31:0] read_value,
  input  logic [5:0]  constant_select,
  output logic [31:0] constant_value,
  input  logic        settings_load,
  input  logic [31:0] measurement_noise,
  input  logic [31:0] offset_noise,
  input  logic [31:0] rate_noise,
  input  logic [31:0] minimum_pivot,
  input  logic [31:0] gauge_base,
  input  logic [31:0] rate_change_0,
  input  logic [31:0] rate_change_1,
  input  logic [31:0] rate_change_2,
  input  logic [31:0] vertical_reference,
  input  logic [15:0] columns_per_mm_a,
  input  logic [15:0] columns_per_mm_b,
  input  logic [15:0] gauge_design_a,
  input  logic [15:0] gauge_design_b,
  output logic [31:0] offset_x0,
  output logic [31:0] offset_x1,
  output logic [31:0] offset_x2,
  output logic [15:0] offset_y_est_a,
  output logic [15:0] offset_y_est_b,
  output logic [15:0] offset_z_est_a,
  output logic [15:0] offset_z_est_b,
  output logic [15:0] offset_y_pred_a,
  output logic [15:0] offset_y_pred_b,
  output logic [15:0] offset_z_pred_a,
  output logic [15:0] offset_z_pred_b,
  output logic [15:0] shift_a,
  output logic [15:0] shift_b,
  output logic [15:0] vertical_wear_a,
  output logic [15:0] lateral_wear_a,
  output logic [15:0] vertical_wear_b,
  output logic [15:0] lateral_wear_b,
  output logic [31:0] gauge,
  output logic [31:0] cant
);

  // State registers
  logic [31:0] state [15];

  for (genvar i = 0; i < 15; i++) begin : state_register
    logic        gated_clk;
    logic [31:0] value;

    rpe_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable && (write_select == 6'(i))),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= write_data;
      end
    end

    assign state[i] = value;
  end

  // Covariance after reset: p00 = 16.0 and p11 = 1.0 are read until the first write.
  // The flags sit on the free-running clock, so that a simulation whose reset is low from
  // time 0 loads them without a falling reset edge, which a gated register would miss.
  logic [2:0] p00_initial;
  logic [2:0] p11_initial;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p00_initial <= '1;
      p11_initial <= '1;
    end else if (write_enable) begin
      for (int k = 0; k < 3; k++) begin
        if (write_select == P00_0 + 6'(k)) begin
          p00_initial[k] <= 1'b0;
        end
        if (write_select == P11_0 + 6'(k)) begin
          p11_initial[k] <= 1'b0;
        end
      end
    end
  end

  // Temporary registers
  logic [31:0] temporary [13];

  for (genvar i = 0; i < 13; i++) begin : temporary_register
    logic        gated_clk;
    logic [31:0] value;

    rpe_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable && (write_select == T0 + 6'(i))),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= write_data;
      end
    end

    assign temporary[i] = value;
  end

  // Narrowed results
  logic [15:0] narrowed [10];

  for (genvar i = 0; i < 10; i++) begin : narrowed_register
    logic        gated_clk;
    logic [15:0] value;

    rpe_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable && (write_select == OYEA + 6'(i))),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= write_data[15:0];
      end
    end

    assign narrowed[i] = value;
  end

  // Settings latched at the update start
  logic        settings_clk;
  logic [31:0] noise_measurement;
  logic [31:0] noise_offset;
  logic [31:0] noise_rate;
  logic [31:0] pivot;
  logic [31:0] base;
  logic [31:0] rate_0;
  logic [31:0] rate_1;
  logic [31:0] rate_2;
  logic [31:0] reference;
  logic [15:0] scale_a;
  logic [15:0] scale_b;
  logic [15:0] design_a;
  logic [15:0] design_b;

  rpe_clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (settings_load),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      noise_measurement <= '0;
      noise_offset <= '0;
      noise_rate <= '0;
      pivot <= '0;
      base <= '0;
      rate_0 <= '0;
      rate_1 <= '0;
      rate_2 <= '0;
      reference <= '0;
      scale_a <= '0;
      scale_b <= '0;
      design_a <= '0;
      design_b <= '0;
    end else begin
      noise_measurement <= measurement_noise;
      noise_offset <= offset_noise;
      noise_rate <= rate_noise;
      pivot <= minimum_pivot;
      base <= gauge_base;
      rate_0 <= rate_change_0;
      rate_1 <= rate_change_1;
      rate_2 <= rate_change_2;
      reference <= vertical_reference;
      scale_a <= columns_per_mm_a;
      scale_b <= columns_per_mm_b;
      design_a <= gauge_design_a;
      design_b <= gauge_design_b;
    end
  end

  // Read port, shared in time by the operands and the accumulate value
  always_comb begin
    case (read_select)
      X0: read_value = state[0];
      X1: read_value = state[1];
      X2: read_value = state[2];
      V0: read_value = state[3];
      V1: read_value = state[4];
      V2: read_value = state[5];
      P00_0: read_value = state[6] | {11'b0, p00_initial[0], 20'b0};
      P00_1: read_value = state[7] | {11'b0, p00_initial[1], 20'b0};
      P00_2: read_value = state[8] | {11'b0, p00_initial[2], 20'b0};
      P01_0: read_value = state[9];
      P01_1: read_value = state[10];
      P01_2: read_value = state[11];
      P11_0: read_value = state[12] | {15'b0, p11_initial[0], 16'b0};
      P11_1: read_value = state[13] | {15'b0, p11_initial[1], 16'b0};
      P11_2: read_value = state[14] | {15'b0, p11_initial[2], 16'b0};
      RM: read_value = noise_measurement;
      QX: read_value = noise_offset;
      QV: read_value = noise_rate;
      MP: read_value = pivot;
      GB: read_value = base;
      U0: read_value = rate_0;
      U1: read_value = rate_1;
      U2: read_value = rate_2;
      VR: read_value = reference;
      YDA: read_value = {{16{design_a[15]}}, design_a};
      YDB: read_value = {{16{design_b[15]}}, design_b};
      ONE: read_value = 32'h0001_0000;
      T0: read_value = temporary[0];
      T1: read_value = temporary[1];
      T2: read_value = temporary[2];
      T3: read_value = temporary[3];
      T4: read_value = temporary[4];
      T5: read_value = temporary[5];
      T6: read_value = temporary[6];
      T7: read_value = temporary[7];
      T8: read_value = temporary[8];
      T9: read_value = temporary[9];
      T10: read_value = temporary[10];
      T11: read_value = temporary[11];
      default: read_value = '0;
    endcase
  end

  // Constants and scales, second operands of the multiply-accumulate
  always_comb begin
    case (constant_select)
      KA: constant_value = {{16{scale_a[15]}}, scale_a};
      KB: constant_value = {{16{scale_b[15]}}, scale_b};
      C1024: constant_value = 32'h0000_0400;
      CM1024: constant_value = 32'hFFFF_FC00;
      C2P18: constant_value = 32'h0004_0000;
      C256: constant_value = 32'h0100_0000;
      default: constant_value = 32'h0001_0000;
    endcase
  end

  // Results for the records and the passes
  assign offset_x0 = state[0];
  assign offset_x1 = state[1];
  assign offset_x2 = state[2];
  assign offset_y_est_a = narrowed[0];
  assign offset_y_est_b = narrowed[1];
  assign offset_z_est_a = narrowed[2];
  assign offset_z_est_b = narrowed[3];
  assign offset_y_pred_a = narrowed[4];
  assign offset_y_pred_b = narrowed[5];
  assign offset_z_pred_a = narrowed[6];
  assign offset_z_pred_b = narrowed[7];
  assign shift_a = narrowed[8];
  assign shift_b = narrowed[9];
  assign vertical_wear_a = temporary[4][15:0];
  assign lateral_wear_a = temporary[8][15:0];
  assign vertical_wear_b = temporary[6][15:0];
  assign lateral_wear_b = temporary[9][15:0];
  assign gauge = temporary[11];
  assign cant = temporary[12];

endmodule
