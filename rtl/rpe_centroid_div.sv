// Centroid divider

module rpe_centroid_div (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        found,
  input  logic [8:0]  column_index,
  input  logic [10:0] sum0,
  input  logic [11:0] sum1,
  input  logic [8:0]  row,
  output logic        point_valid,
  output logic [8:0]  point_row,
  output logic [31:0] point_word
);

  localparam logic [3:0] STEP_IDLE = 4'd0;
  localparam logic [3:0] STEP_PREPARE = 4'd1;
  localparam logic [3:0] STEP_FINISH = 4'd10;

  logic [3:0]  step;
  logic        point_found;
  logic [8:0]  pixel;
  logic [10:0] divisor;
  logic [8:0]  row_held;
  logic        negative;
  logic [19:0] remainder;
  logic [7:0]  quotient;

  logic [11:0] magnitude;
  logic [12:0] difference;
  logic        quotient_bit;
  logic [16:0] column_sum;
  logic [15:0] column;

  // Form numerator and compare step. A 7-pixel window gives |S1| <= 3*S0,
  // so the quotient is at most 192 and 8 steps find it.
  assign magnitude = remainder[11] ? -remainder[11:0] : remainder[11:0];
  assign difference = remainder[19:7] - {1'b0, divisor, 1'b0};
  assign quotient_bit = !difference[12];

  // Add rounded offset to the pixel column
  always_comb begin
    if (negative) begin
      column_sum = {2'b0, pixel, 6'b0} - {9'b0, quotient};
    end else begin
      column_sum = {2'b0, pixel, 6'b0} + {9'b0, quotient};
    end
    // Only the lower bound can be crossed: 64*511 + 192 is below 65,536.
    column = column_sum[16] ? 16'd0 : column_sum[15:0];
  end

  // Divide (128*|S1| + S0) by 2*S0, one quotient bit a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= STEP_IDLE;
      point_found <= 1'b0;
      pixel <= '0;
      divisor <= '0;
      row_held <= '0;
      negative <= 1'b0;
      remainder <= '0;
      quotient <= '0;
    end else if (start) begin
      step <= STEP_PREPARE;
      point_found <= found && sum0 != 11'd0;
      pixel <= column_index;
      divisor <= sum0;
      row_held <= row;
      remainder <= {8'b0, sum1};
    end else if (step == STEP_PREPARE) begin
      step <= step + 4'd1;
      negative <= remainder[11];
      remainder <= {1'b0, magnitude, 7'b0} + {9'b0, divisor};
    end else if (step != STEP_IDLE && step != STEP_FINISH) begin
      step <= step + 4'd1;
      if (quotient_bit) begin
        remainder <= {difference[11:0], remainder[6:0], 1'b0};
      end else begin
        remainder <= {remainder[18:0], 1'b0};
      end
      quotient <= {quotient[6:0], quotient_bit};
    end else if (step == STEP_FINISH) begin
      step <= STEP_IDLE;
    end
  end

  // Register point word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      point_valid <= 1'b0;
      point_row <= '0;
      point_word <= '0;
    end else begin
      point_valid <= step == STEP_FINISH;
      point_row <= row_held;
      point_word <= point_found ? {1'b1, 15'b0, column} : 32'd0;
    end
  end

endmodule
