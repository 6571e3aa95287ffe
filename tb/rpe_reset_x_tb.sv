// RPE four-state reset check

`timescale 1ns/1ps

module rpe_reset_x_tb;

  localparam int RESET_CYCLES = 16;
  localparam int IDLE_CYCLES = 200;
  localparam int ROWS = 24;
  localparam int DRAIN_CYCLES = 600;
  localparam int PRINT_LIMIT = 10;
  localparam int HOST_WAIT_CYCLES = 2000;

  logic        clk_core = 1'b0;
  logic        clk_fabric = 1'b0;
  logic        rst_core_n;
  logic        rst_fabric_n;
  logic [63:0] cam_a_tdata = 64'd0;
  logic        cam_a_tvalid = 1'b0;
  logic        cam_a_tlast = 1'b0;
  logic        cam_a_tuser = 1'b0;
  logic        cam_a_tready;
  logic [63:0] cam_b_tdata = 64'd0;
  logic        cam_b_tvalid = 1'b0;
  logic        cam_b_tlast = 1'b0;
  logic        cam_b_tuser = 1'b0;
  logic        cam_b_tready;
  logic [31:0] host_tdata = 32'd0;
  logic        host_tvalid = 1'b0;
  logic        host_tlast = 1'b0;
  logic        host_tready;
  logic [63:0] meas_tdata;
  logic        meas_tvalid;
  logic        meas_tlast;
  logic        meas_tready = 1'b1;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = 8'd0;
  logic [7:0]  scan_out;

  string bad = "";
  bit checking = 1'b0;
  int core_samples = 0;
  int fabric_samples = 0;
  int unknown_samples = 0;
  int records = 0;
  int unknown_kinds = 0;
  int accepted_words = 0;
  bit host_stuck = 1'b0;

  rpe dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .clk_fabric   (clk_fabric),
    .rst_fabric_n (rst_fabric_n),
    .cam_a_tdata  (cam_a_tdata),
    .cam_a_tvalid (cam_a_tvalid),
    .cam_a_tlast  (cam_a_tlast),
    .cam_a_tuser  (cam_a_tuser),
    .cam_a_tready (cam_a_tready),
    .cam_b_tdata  (cam_b_tdata),
    .cam_b_tvalid (cam_b_tvalid),
    .cam_b_tlast  (cam_b_tlast),
    .cam_b_tuser  (cam_b_tuser),
    .cam_b_tready (cam_b_tready),
    .host_tdata   (host_tdata),
    .host_tvalid  (host_tvalid),
    .host_tlast   (host_tlast),
    .host_tready  (host_tready),
    .meas_tdata   (meas_tdata),
    .meas_tvalid  (meas_tvalid),
    .meas_tlast   (meas_tlast),
    .meas_tready  (meas_tready),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Clocks at the functional periods
  always #4.237 clk_core = ~clk_core;
  always #8.0 clk_fabric = ~clk_fabric;

  // Sample the core outputs between edges
  always @(negedge clk_core) begin
    if (checking) begin
      core_samples++;
      if ((^{cam_a_tready, cam_b_tready, meas_tvalid, meas_tlast}) === 1'bx) begin
        unknown_samples++;
        if (unknown_samples <= PRINT_LIMIT)
          $display("ERROR at %0d ns: cam_a_tready %b cam_b_tready %b meas_tvalid %b meas_tlast %b",
                   $time, cam_a_tready, cam_b_tready, meas_tvalid, meas_tlast);
      end
    end
  end

  // Count records and check the kind of their first beat
  bit first_beat = 1'b1;
  always @(posedge clk_core) begin
    if (checking && meas_tvalid === 1'b1 && meas_tready) begin
      if (first_beat) begin
        records++;
        if ((^meas_tdata[63:60]) === 1'bx) begin
          unknown_kinds++;
          if (unknown_kinds <= PRINT_LIMIT) $display("ERROR at %0d ns: record kind is %b", $time, meas_tdata[63:60]);
        end
      end
      first_beat = (meas_tlast === 1'b1);
    end
  end

  // Sample host_tready between fabric edges
  always @(negedge clk_fabric) begin
    if (checking) begin
      fabric_samples++;
      if ((^host_tready) === 1'bx) begin
        unknown_samples++;
        if (unknown_samples <= PRINT_LIMIT) $display("ERROR at %0d ns: host_tready %b", $time, host_tready);
      end
    end
  end

  // Send one host word, giving up on a port that stays closed
  task automatic host_word(input logic [31:0] data, input logic last);
    int waited;
    if (host_stuck) return;
    @(posedge clk_fabric);
    host_tvalid <= 1'b1;
    host_tdata <= data;
    host_tlast <= last;
    waited = 0;
    do begin
      @(posedge clk_fabric);
      waited++;
    end while (host_tready !== 1'b1 && waited < HOST_WAIT_CYCLES);
    host_tvalid <= 1'b0;
    host_tlast <= 1'b0;
    if (host_tready === 1'b1) accepted_words++;
    else begin
      host_stuck = 1'b1;
      $display("ERROR at %0d ns: host_tready stayed %b for %0d fabric cycles, so the host words stop", $time, host_tready, HOST_WAIT_CYCLES);
    end
  endtask

  // Send the settings and design profiles
  task automatic send_settings();
    for (int rail = 0; rail < 2; rail++) begin
      host_word({8'h40 + 8'(rail), 8'h00, 16'd512}, 1'b0);
      for (int i = 0; i < 512; i++) host_word({16'(i * 4), 16'h0004}, i == 511);
    end
    for (int rail = 0; rail < 2; rail++) begin
      host_word({8'h10 + 8'(rail), 8'h00, 16'd7}, 1'b0);
      host_word({8'd0, 8'd40, 8'd20, 6'd0, 1'b1, 1'b1}, 1'b0);
      host_word({16'h0100, 16'h0000}, 1'b0);
      host_word({16'h0020, 16'h0000}, 1'b0);
      host_word({12'd0, 4'd2, 16'h0000}, 1'b0);
      host_word({16'h0100, 16'h0400}, 1'b0);
      host_word({16'h0800, 16'h0000}, 1'b0);
      host_word({16'h0400, 16'h0200}, 1'b1);
    end
    host_word({8'h20, 8'h00, 16'd6}, 1'b0);
    host_word({8'd0, 8'd4, 6'd0, 10'd8}, 1'b0);
    host_word(32'h0000_1000, 1'b0);
    host_word(32'h0001_0000, 1'b0);
    host_word(32'h0000_0100, 1'b0);
    host_word(32'h0000_0010, 1'b0);
    host_word(32'h0596_0000, 1'b1);
  endtask

  // Render a beat with a stripe near column 200 and a dim background
  function automatic logic [63:0] beat_data(int row, int beat);
    logic [63:0] data;
    int x;
    for (int i = 0; i < 8; i++) begin
      x = 8 * beat + i;
      if (x >= 198 + row % 3 && x <= 202 + row % 3) data[8*i +: 8] = 8'd200;
      else data[8*i +: 8] = 8'((x * 7 + row) % 16);
    end
    return data;
  endfunction

  // Deliver the first rows of a frame on both cameras
  task automatic send_rows();
    for (int row = 0; row < ROWS; row++)
      for (int beat = 0; beat < 64; beat++) begin
        @(posedge clk_core);
        cam_a_tvalid <= (bad == "xinput") ? 1'bx : 1'b1;
        cam_b_tvalid <= 1'b1;
        cam_a_tdata <= beat_data(row, beat);
        cam_b_tdata <= beat_data(row, beat);
        cam_a_tuser <= (row == 0 && beat == 0);
        cam_b_tuser <= (row == 0 && beat == 0);
        cam_a_tlast <= (beat == 63);
        cam_b_tlast <= (beat == 63);
      end
    @(posedge clk_core);
    cam_a_tvalid <= 1'b0;
    cam_b_tvalid <= 1'b0;
    cam_a_tuser <= 1'b0;
    cam_b_tuser <= 1'b0;
    cam_a_tlast <= 1'b0;
    cam_b_tlast <= 1'b0;
  endtask

  initial begin
    if (!$value$plusargs("bad=%s", bad)) bad = "";
    if (bad != "") $display("xcheck: bad input '%s' applied, so this run must fail", bad);

    // Assert both resets, or with +bad=noreset never assert them
    if (bad == "noreset") begin
      rst_core_n = 1'b1;
      rst_fabric_n = 1'b1;
    end else begin
      #1;
      rst_core_n = 1'b0;
      rst_fabric_n = 1'b0;
    end
    repeat (4) @(posedge clk_core);
    checking = 1'b1;
    $display("xcheck: checking cam_a_tready, cam_b_tready, meas_tvalid and meas_tlast at every clk_core falling edge and host_tready at every clk_fabric falling edge");
    repeat (RESET_CYCLES) @(posedge clk_core);

    // Release both resets between edges
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;
    if (bad != "noreset") $display("xcheck: resets released at %0d ns, inputs idle for %0d cycles", $time, IDLE_CYCLES);
    repeat (IDLE_CYCLES) @(posedge clk_core);

    $display("xcheck: sending design profiles, rail and pose settings");
    send_settings();
    repeat (100) @(posedge clk_core);
    $display("xcheck: %0d host words accepted; sending %0d rows on both cameras", accepted_words, ROWS);
    send_rows();
    repeat (DRAIN_CYCLES) @(posedge clk_core);

    $display("xcheck: %0d core and %0d fabric samples, %0d with an unknown control output; %0d records seen, %0d with an unknown kind",
             core_samples, fabric_samples, unknown_samples, records, unknown_kinds);
    if (unknown_samples == 0 && unknown_kinds == 0 && !host_stuck) $display("XCHECK PASS");
    else $display("XCHECK FAIL");
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #1_000_000;
    $display("ERROR: watchdog at %0d ns, %0d host words accepted", $time, accepted_words);
    $display("XCHECK FAIL");
    $finish;
  end

endmodule
