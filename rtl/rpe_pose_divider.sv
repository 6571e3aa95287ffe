// Pose divider
module rpe_pose_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [48:0] dividend,
  input  logic [32:0] divisor,
  input  logic        negate,
  output logic        busy,
  output logic        done,
  input  logic        taken,
  output logic [31:0] quotient,
  output logic        zero_divisor
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] MAGNITUDE = 3'd1;
  localparam logic [2:0] PREPARE = 3'd2;
  localparam logic [2:0] ITERATE = 3'd3;
  localparam logic [2:0] ROUND = 3'd4;
  localparam logic [2:0] FINISH = 3'd5;
  localparam logic [2:0] DONE = 3'd6;

  logic [2:0]  phase;
  logic [3:0]  step;
  logic [32:0] remainder;
  logic [31:0] low;
  logic [32:0] divisor_value;
  logic [33:0] divisor_triple;
  logic        dividend_negative;
  logic        quotient_negative;
  logic        overflow;
  logic        dividend_zero;
  logic        round_up;

  // Accept a new division as the last result leaves
  logic accept_ready;

  assign accept_ready = (phase == IDLE) || ((phase == DONE) && taken);

  // Magnitudes of the signed operands
  // The high part of the dividend takes its carry from a zero test of the low part, so that
  // no carry runs through all 49 bits.
  logic [31:0] low_magnitude;
  logic [16:0] high_magnitude;
  logic        low_carry;
  logic [32:0] divisor_magnitude;

  assign low_magnitude = (low ^ {32{dividend_negative}}) + {31'b0, dividend_negative};
  assign low_carry = dividend_negative && (low == '0);
  assign high_magnitude = (remainder[16:0] ^ {17{dividend_negative}}) + {16'b0, low_carry};
  assign divisor_magnitude = divisor_value[32] ? -divisor_value : divisor_value;

  // Radix-4 trial subtractions
  logic [33:0] shifted;
  // A trial is negative or below the divisor, so bits 33 and 32 of a kept trial are zero
  /* verilator lint_off UNUSEDSIGNAL */
  logic [34:0] trial_one;
  logic [34:0] trial_two;
  logic [34:0] trial_three;
  /* verilator lint_on UNUSEDSIGNAL */

  assign shifted = (phase == ROUND) ? {remainder[31:0], 2'b00} : {remainder[31:0], low[31:30]};
  assign trial_one = {1'b0, shifted} - {2'b0, divisor_value};
  assign trial_two = {1'b0, shifted} - {1'b0, divisor_value, 1'b0};
  assign trial_three = {1'b0, shifted} - {1'b0, divisor_triple};

  // Round, apply the sign and saturate
  logic [33:0] signed_quotient;
  logic        quotient_overflow;
  logic [31:0] final_quotient;

  assign signed_quotient = quotient_negative ? ({2'b11, ~low} + {33'b0, ~round_up})
                                            : ({2'b00, low} + {33'b0, round_up});
  assign quotient_overflow = overflow | (signed_quotient[33:31] != {3{signed_quotient[33]}});

  always_comb begin
    if (dividend_zero) begin
      final_quotient = '0;
    end else if (quotient_overflow) begin
      final_quotient = quotient_negative ? 32'h8000_0000 : 32'h7FFF_FFFF;
    end else begin
      final_quotient = signed_quotient[31:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      step <= '0;
      remainder <= '0;
      low <= '0;
      divisor_value <= '0;
      divisor_triple <= '0;
      dividend_negative <= 1'b0;
      quotient_negative <= 1'b0;
      overflow <= 1'b0;
      dividend_zero <= 1'b0;
      round_up <= 1'b0;
      zero_divisor <= 1'b0;
    end else begin
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= MAGNITUDE;
          end
        end
        MAGNITUDE: begin
          remainder <= {16'b0, high_magnitude};
          low <= low_magnitude;
          divisor_value <= divisor_magnitude;
          zero_divisor <= (divisor_value == '0);
          phase <= PREPARE;
        end
        // A quotient of 2^32 or more saturates, found from the dividend's high part
        PREPARE: begin
          divisor_triple <= {1'b0, divisor_value} + {divisor_value, 1'b0};
          overflow <= (remainder >= divisor_value);
          dividend_zero <= (remainder == '0) && (low == '0);
          step <= '0;
          phase <= ITERATE;
        end
        ITERATE: begin
          if (!trial_three[34]) begin
            remainder <= {1'b0, trial_three[31:0]};
            low <= {low[29:0], 2'd3};
          end else if (!trial_two[34]) begin
            remainder <= {1'b0, trial_two[31:0]};
            low <= {low[29:0], 2'd2};
          end else if (!trial_one[34]) begin
            remainder <= {1'b0, trial_one[31:0]};
            low <= {low[29:0], 2'd1};
          end else begin
            remainder <= {1'b0, shifted[31:0]};
            low <= {low[29:0], 2'd0};
          end
          step <= step + 4'd1;
          if (step == 4'd15) begin
            phase <= ROUND;
          end
        end
        // Round up when twice the remainder reaches the divisor: 4R - 2D >= 0
        ROUND: begin
          round_up <= !trial_two[34];
          phase <= FINISH;
        end
        // Hold the quotient in the dividend register until the write port takes it
        FINISH: begin
          low <= final_quotient;
          phase <= DONE;
        end
        DONE: begin
          if (taken) begin
            phase <= start ? MAGNITUDE : IDLE;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
      // Track the operands while a division can be accepted. The start arrives late in the
      // cycle, so it steps the phase alone and never selects the wide operand registers.
      if (accept_ready) begin
        remainder <= {{16{dividend[48]}}, dividend[48:32]};
        low <= dividend[31:0];
        divisor_value <= divisor;
        dividend_negative <= dividend[48];
        quotient_negative <= dividend[48] ^ divisor[32] ^ negate;
      end
    end
  end

  assign busy = !accept_ready;
  assign done = (phase == DONE);
  assign quotient = low;

endmodule
