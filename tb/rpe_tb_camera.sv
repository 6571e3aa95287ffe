// RPE testbench camera

`timescale 1ns/1ps

module rpe_tb_camera (
  input  logic                     clk,
  input  logic                     rail,
  input  logic                     start,
  input  int                       start_descriptor,
  input  int                       start_rows,
  input  int                       start_flags,
  output logic [63:0]              tdata,
  output logic                     tvalid,
  output logic                     tlast,
  output logic                     tuser,
  output rpe_tb_pkg::error_counts_t errors
);
  import rpe_tb_pkg::*;

  localparam int DESCRIPTORS = 128;
  localparam int LINES = DESCRIPTORS * 513;

  // Bit 64 marks a line that frames.hex did not fill
  logic [64:0] frames [0:LINES-1];

  bit active = 1'b0;
  int descriptor = 0;
  int rows = 0;
  int flags = 0;
  int row = 0;
  int beat = 0;
  int group_beats = 0;
  int special_row = 0;
  logic [31:0] junk = 32'h1234_5678;

  // Load the frame descriptors
  initial begin
    string path;
    errors = '0;
    tdata = '0;
    tvalid = 1'b0;
    tlast = 1'b0;
    tuser = 1'b0;
    for (int i = 0; i < LINES; i++) frames[i] = {1'b1, 64'd0};
    path = {case_dir(), "frames.hex"};
    if (file_exists(path)) $readmemh(path, frames);
  end

  // Render one pixel from the row descriptor
  function automatic int spot(int x, logic [15:0] centre, logic [7:0] amplitude, logic [7:0] width);
    int distance;
    int reach;
    if (width == 8'd0) return 0;
    distance = 64 * x - int'({16'd0, centre});
    if (distance < 0) distance = -distance;
    reach = 64 * int'(width);
    if (distance >= reach) return 0;
    return (int'(amplitude) * (reach - distance)) / reach;
  endfunction

  function automatic logic [7:0] pixel(int x, int y, logic [31:0] seed, logic [7:0] mask, logic [63:0] line);
    logic [31:0] h;
    int sum;
    h = (32'(x) * 32'h9E37_79B1) ^ (32'(y) * 32'h85EB_CA77) ^ (seed * 32'hC2B2_AE3D);
    h = h ^ (h >> 15);
    h = h * 32'h2C1B_3C6D;
    h = h ^ (h >> 12);
    sum = int'({24'd0, h[7:0] & mask});
    sum += spot(x, line[63:48], line[47:40], line[39:32]);
    sum += spot(x, line[31:16], line[15:8], line[7:0]);
    return (sum > 255) ? 8'd255 : 8'(sum);
  endfunction

  function automatic logic [63:0] render(int index, int y, int b);
    logic [63:0] header;
    logic [63:0] line;
    logic [63:0] data;
    header = frames[index * 513][63:0];
    line = frames[index * 513 + 1 + y][63:0];
    for (int i = 0; i < 8; i++) data[8*i +: 8] = pixel(8 * b + i, y, header[63:32], header[7:0], line);
    return data;
  endfunction

  // Count a setup error from a bad frame event
  task automatic setup_error(string message);
    if (errors[ERR_SETUP] < ERROR_PRINT_LIMIT) $display("ERROR setup: camera %s: %s", rail ? "B" : "A", message);
    errors[ERR_SETUP] = errors[ERR_SETUP] + 1;
  endtask

  // Drive the beat for the next cycle
  always @(posedge clk) begin
    bit short_row;
    bit row_end;

    if (start) begin
      active = 1'b1;
      descriptor = start_descriptor;
      rows = start_rows;
      flags = start_flags;
      special_row = (start_flags >> 8) & 511;
      row = 0;
      beat = 0;
      group_beats = 0;
      if (start_descriptor < 0 || start_descriptor >= DESCRIPTORS || frames[start_descriptor * 513][64]) begin
        setup_error($sformatf("frame descriptor %0d is not in frames.hex", start_descriptor));
        active = 1'b0;
      end
      if (start_rows < 1 || start_rows > 512) begin
        setup_error($sformatf("row count %0d is outside 1 to 512", start_rows));
        active = 1'b0;
      end
    end

    junk = junk * 32'h0019_660D + 32'h3C6E_F35F;

    if (active && flags[2] && group_beats == 7) begin
      group_beats = 0;
      tvalid <= 1'b0;
      tdata <= {junk, ~junk};
      tlast <= junk[3];
      tuser <= junk[7];
    end else if (active) begin
      short_row = (flags[0] || flags[3]) && row == special_row;
      row_end = (beat == 63) || (short_row && beat == (flags[3] ? 15 : 31));
      tvalid <= 1'b1;
      tdata <= render(descriptor, row, beat);
      tuser <= (row == 0 && beat == 0);
      tlast <= row_end && !(flags[1] && !short_row && row == special_row);
      group_beats++;
      beat++;
      if (row_end) begin
        beat = 0;
        row++;
        if (row >= rows) active = 1'b0;
      end
    end else begin
      tvalid <= 1'b0;
      tdata <= {junk, ~junk};
      tlast <= junk[3];
      tuser <= junk[7];
    end
  end

endmodule
