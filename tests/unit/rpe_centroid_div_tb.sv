// Centroid divider testbench
`timescale 1ns/1ps

module rpe_centroid_div_tb;

  localparam int LATENCY = 10;
  localparam int SPACING = 32;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic        found = 1'b0;
  logic [8:0]  column_index = '0;
  logic [10:0] sum0 = '0;
  logic [11:0] sum1 = '0;
  logic [8:0]  row = '0;
  logic        point_valid;
  logic [8:0]  point_row;
  logic [31:0] point_word;

  int errors = 0;
  int points = 0;
  int cycle = 0;

  typedef struct {
    int          edge_number;
    logic [8:0]  row;
    logic [31:0] word;
  } expect_t;

  expect_t expects[$];

  always #4.237 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  rpe_centroid_div u_divider (.*);

  // Quotient rounded half away from zero, as the specification defines it
  function automatic int round_divide(input int numerator, input int divisor);
    int magnitude;
    magnitude = (2 * (numerator < 0 ? -numerator : numerator) + divisor) / (2 * divisor);
    return numerator < 0 ? -magnitude : magnitude;
  endfunction

  function automatic logic [31:0] reference_word(input logic present, input int x, input int s0,
                                                 input int s1);
    int column;
    if (!present || s0 == 0) begin
      return 32'd0;
    end
    column = 64 * x + round_divide(64 * s1, s0);
    column = column < 0 ? 0 : column > 65535 ? 65535 : column;
    return {1'b1, 15'd0, 16'(column)};
  endfunction

  // Start one division; the next may follow SPACING cycles later
  task automatic divide(input logic present, input int x, input int s0, input int s1,
                        input int gap);
    expect_t expected;
    @(negedge clk);
    start <= 1'b1;
    found <= present;
    column_index <= 9'(x);
    sum0 <= 11'(s0);
    sum1 <= 12'(s1);
    row <= 9'($urandom_range(511));
    @(negedge clk);
    expected.edge_number = cycle + LATENCY;
    expected.row = row;
    expected.word = reference_word(present, x, s0, s1);
    expects.push_back(expected);
    start <= 1'b0;
    found <= 1'b0;
    column_index <= '0;
    sum0 <= '0;
    sum1 <= '0;
    repeat (gap - 1) @(negedge clk);
  endtask

  // Check every point at its cycle
  always @(negedge clk) begin
    expect_t expected;
    if (expects.size() > 0 && expects[0].edge_number == cycle) begin
      expected = expects.pop_front();
      points++;
      if (!point_valid || point_row !== expected.row || point_word !== expected.word) begin
        errors++;
        if (errors <= 20) begin
          $display("ERROR cycle %0d: valid %b row %0d word %h, expected row %0d word %h", cycle,
                   point_valid, point_row, point_word, expected.row, expected.word);
        end
      end
    end else if (point_valid) begin
      errors++;
      $display("ERROR cycle %0d: point not expected", cycle);
    end
  end

  int s0;
  int s1;

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Sums of a 7-pixel window obey |S1| <= 3*S0, which bounds the quotient
    $display("edge cases");
    divide(1'b1, 100, 2, 1, SPACING);
    divide(1'b1, 100, 128, 1, SPACING);
    divide(1'b1, 100, 128, -1, SPACING);
    divide(1'b1, 100, 384, 3, SPACING);
    divide(1'b1, 100, 384, -3, SPACING);
    divide(1'b1, 0, 10, -30, SPACING);
    divide(1'b1, 1, 255, -510, SPACING);
    divide(1'b1, 2, 700, -1300, SPACING);
    divide(1'b1, 3, 700, -2047, SPACING);
    divide(1'b1, 511, 682, 2046, SPACING);
    divide(1'b1, 511, 1785, 1530, SPACING);
    divide(1'b1, 255, 1785, -1530, SPACING);
    divide(1'b1, 300, 0, 0, SPACING);
    divide(1'b0, 300, 50, 20, SPACING);
    divide(1'b1, 300, 1, 0, SPACING);
    divide(1'b1, 300, 1, 3, SPACING);
    divide(1'b1, 300, 1, -3, SPACING);
    divide(1'b1, 300, 2047, 1, SPACING);

    $display("random sums, one point every %0d cycles", SPACING);
    repeat (20000) begin
      s0 = $urandom_range(1) ? $urandom_range(2047) : $urandom_range(40);
      s1 = s0 == 0 ? 0 : $urandom_range(6 * (s0 > 682 ? 682 : s0)) - 3 * (s0 > 682 ? 682 : s0);
      divide($urandom_range(7) != 0, $urandom_range(511), s0, s1, SPACING);
    end
    repeat (LATENCY + 4) @(negedge clk);

    if (expects.size() != 0) begin
      errors++;
      $display("ERROR: %0d points missing", expects.size());
    end
    $display("%0d points checked, latency %0d cycles", points, LATENCY);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed (%0d errors)", errors);
    end
    $finish;
  end

endmodule
