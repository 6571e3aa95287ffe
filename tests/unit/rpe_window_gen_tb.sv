// Window generator testbench
`timescale 1ns/1ps

module rpe_window_gen_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  always #4.237 clk = ~clk;

  int passed = 0;
  int failed = 0;
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Front-end events and rail memory flags
  logic        enable [2];
  logic        row_end [2];
  logic [8:0]  row [2];
  logic        short_row [2];
  logic        frame_start [2];
  logic        frame_end [2];
  logic        frame_void [2];
  logic        current_buffer [2];
  logic [1:0]  written [2];

  // Pose filter side
  logic        update_done = 1'b0;
  logic [1:0]  present = '0;
  logic [15:0] shift [2];
  logic        forced_open = 1'b0;
  logic [15:0] update_number = '0;
  logic [11:0] update_status = '0;
  logic [31:0] pose_x [3];

  // Window entries and read ports
  logic        window_write [2];
  logic        window_parity [2];
  logic        window_open [2];
  logic [15:0] window_column [2];
  logic        window_read [2];
  logic        window_read_buffer [2];
  logic [8:0]  window_read_row [2];
  logic        window_grant [2];
  logic        window_data_valid [2];
  logic [31:0] window_data [2];
  logic         pose_record_valid;
  logic [191:0] pose_record_data;

  rpe_window_gen u_dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .enable_a             (enable[0]),
    .ev_row_end_a         (row_end[0]),
    .ev_row_a             (row[0]),
    .ev_short_row_a       (short_row[0]),
    .ev_frame_start_a     (frame_start[0]),
    .ev_frame_end_a       (frame_end[0]),
    .ev_frame_void_a      (frame_void[0]),
    .current_buffer_a     (current_buffer[0]),
    .written_a            (written[0]),
    .enable_b             (enable[1]),
    .ev_row_end_b         (row_end[1]),
    .ev_row_b             (row[1]),
    .ev_short_row_b       (short_row[1]),
    .ev_frame_start_b     (frame_start[1]),
    .ev_frame_end_b       (frame_end[1]),
    .ev_frame_void_b      (frame_void[1]),
    .current_buffer_b     (current_buffer[1]),
    .written_b            (written[1]),
    .update_done          (update_done),
    .present              (present),
    .shift_a              (shift[0]),
    .shift_b              (shift[1]),
    .windows_forced_open  (forced_open),
    .update_number        (update_number),
    .update_status        (update_status),
    .pose_x0              (pose_x[0]),
    .pose_x1              (pose_x[1]),
    .pose_x2              (pose_x[2]),
    .window_write_a       (window_write[0]),
    .window_parity_a      (window_parity[0]),
    .window_open_a        (window_open[0]),
    .window_column_a      (window_column[0]),
    .window_write_b       (window_write[1]),
    .window_parity_b      (window_parity[1]),
    .window_open_b        (window_open[1]),
    .window_column_b      (window_column[1]),
    .window_read_a        (window_read[0]),
    .window_read_buffer_a (window_read_buffer[0]),
    .window_read_row_a    (window_read_row[0]),
    .window_grant_a       (window_grant[0]),
    .window_data_valid_a  (window_data_valid[0]),
    .window_data_a        (window_data[0]),
    .window_read_b        (window_read[1]),
    .window_read_buffer_b (window_read_buffer[1]),
    .window_read_row_b    (window_read_row[1]),
    .window_grant_b       (window_grant[1]),
    .window_data_valid_b  (window_data_valid[1]),
    .window_data_b        (window_data[1]),
    .pose_record_valid    (pose_record_valid),
    .pose_record_data     (pose_record_data)
  );

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed < 40) begin
        $display("FAIL at cycle %0d: %s", cycle, what);
      end
    end
  endtask

  // Rail memory model: two buffers, a grant that is sometimes held back, data 2 cycles later
  logic [31:0] buffer [2][2][512];
  logic        frame_seen [2];
  logic        stall [2];
  logic [1:0]  grant_delay [2];
  logic [31:0] data_delay_1 [2];
  logic [31:0] data_delay_2 [2];

  for (genvar rail = 0; rail < 2; rail++) begin : memory
    assign window_grant[rail] = window_read[rail] && !stall[rail];

    always @(posedge clk) begin
      stall[rail] <= ($urandom_range(0, 9) == 0);
      grant_delay[rail] <= {grant_delay[rail][0], window_grant[rail]};
      data_delay_1[rail] <= buffer[rail][window_read_buffer[rail]][window_read_row[rail]];
      data_delay_2[rail] <= data_delay_1[rail];
    end

    assign window_data_valid[rail] = grant_delay[rail][1];
    assign window_data[rail] = data_delay_2[rail];
  end

  // Entries as the network holds them
  logic        entry_open [2][2];
  logic [15:0] entry_column [2][2];
  logic [15:0] entry_shift [2][2];
  logic        entry_forced [2][2];

  always @(posedge clk) begin
    for (int rail = 0; rail < 2; rail++) begin
      if (window_write[rail]) begin
        entry_open[rail][window_parity[rail]] <= window_open[rail];
        entry_column[rail][window_parity[rail]] <= window_column[rail];
        entry_shift[rail][window_parity[rail]] <= shift[rail];
        entry_forced[rail][window_parity[rail]] <= forced_open;
      end
    end
  end

  // Expected window of a row of the rail's current frame, with the shift and the miss count
  // in force when the entry was written
  logic previous_buffer [2];
  bit   previous_usable [2];
  bit   last_frame_good [2];
  bit   frame_cut [2];

  function automatic bit expected_open(input int rail, input int r);
    if (!previous_usable[rail] || entry_forced[rail][r % 2]) return 1'b1;
    for (int i = r; i >= 0; i--) begin
      logic [31:0] word;
      word = buffer[rail][previous_buffer[rail]][i];
      if (word[31] && !word[30]) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic logic [15:0] expected_column(input int rail, input int r);
    for (int i = r; i >= 0; i--) begin
      logic [31:0] word;
      word = buffer[rail][previous_buffer[rail]][i];
      if (word[31] && !word[30]) begin
        longint value;
        value = longint'(word[15:0]) + longint'($signed(entry_shift[rail][r % 2]));
        if (value < 0) return 16'd0;
        if (value > 32767) return 16'h7FFF;
        return value[15:0];
      end
    end
    return 16'd0;
  endfunction

  // Gate row r 7 cycles after its last beat, as the network does
  task automatic gate_check(input int rail, input int r);
    bit open;
    open = expected_open(rail, r);
    check(entry_open[rail][r % 2] == open,
          $sformatf("rail %0d row %0d open %0d, expected %0d", rail, r, entry_open[rail][r % 2], open));
    if (!open) begin
      check(entry_column[rail][r % 2] == expected_column(rail, r),
            $sformatf("rail %0d row %0d column %h, expected %h", rail, r,
                      entry_column[rail][r % 2], expected_column(rail, r)));
    end
  endtask

  // One frame of a rail: row lengths in beats, a row that comes short, or a cut by tuser
  longint frame_end_cycle [2];
  longint row_end_cycle [2][512];
  int     windows_checked = 0;

  task automatic run_frame(input int rail, input int short_at, input int cut_at);
    bit is_void;
    is_void = 1'b0;
    previous_buffer[rail] = current_buffer[rail];
    previous_usable[rail] = last_frame_good[rail];
    last_frame_good[rail] = 1'b0;
    frame_start[rail] <= 1'b1;
    frame_void[rail] <= frame_cut[rail];
    frame_cut[rail] = 1'b0;
    if (frame_seen[rail]) begin
      logic next_buffer;
      next_buffer = !current_buffer[rail];
      current_buffer[rail] <= next_buffer;
      written[rail][next_buffer] <= 1'b0;
    end else begin
      written[rail][current_buffer[rail]] <= 1'b0;
    end
    frame_seen[rail] = 1'b1;
    @(posedge clk);
    frame_start[rail] <= 1'b0;
    frame_void[rail] <= 1'b0;
    for (int r = 0; r < 512; r++) begin
      int beats;
      if (r == cut_at) begin
        frame_cut[rail] = 1'b1;
        return;
      end
      beats = (r == short_at) ? 20 : (($urandom_range(0, 3) == 0) ? $urandom_range(32, 63) : 64);
      repeat (beats - 1) @(posedge clk);
      // The last beat is in this cycle; its events are visible in the next
      @(posedge clk);
      row_end_cycle[rail][r] = cycle;
      row_end[rail] <= 1'b1;
      row[rail] <= 9'(r);
      short_row[rail] <= (beats < 32);
      is_void = is_void || (beats < 32);
      buffer[rail][current_buffer[rail]][r] <= {1'($urandom_range(0, 3) != 0), 1'($urandom_range(0, 5) == 0),
                                                14'b0, 16'($urandom_range(0, 40000))};
      if (r == 511) begin
        frame_end[rail] <= 1'b1;
        frame_void[rail] <= is_void;
        frame_end_cycle[rail] = cycle;
      end
      if (beats >= 32) begin
        fork
          begin
            int gated_row;
            gated_row = r;
            repeat (7) @(posedge clk);
            gate_check(rail, gated_row);
            windows_checked++;
          end
        join_none
      end
      @(posedge clk);
      row_end[rail] <= 1'b0;
      short_row[rail] <= 1'b0;
      if (r == 511) begin
        frame_end[rail] <= 1'b0;
        frame_void[rail] <= 1'b0;
        if (!is_void) begin
          written[rail][current_buffer[rail]] <= 1'b1;
          last_frame_good[rail] = 1'b1;
        end
      end
    end
  endtask

  // Row windows land 19 to 31 cycles after the last beat of the row two before
  longint delay_low = 1000;
  longint delay_high = 0;

  always @(posedge clk) begin
    for (int rail = 0; rail < 2; rail++) begin
      if (window_write[rail] && !u_dut.u_rail_a.preparing && rail == 0
          || window_write[rail] && !u_dut.u_rail_b.preparing && rail == 1) begin
        int r;
        longint delay;
        r = int'(rail == 0 ? u_dut.u_rail_a.data_row : u_dut.u_rail_b.data_row) - 1;
        if (r >= 2) begin
          // The network takes the window at the edge after this cycle
          delay = cycle + 1 - row_end_cycle[rail][r - 2];
          if (delay < delay_low) delay_low = delay;
          if (delay > delay_high) delay_high = delay;
          check(delay >= 19 && delay <= 31,
                $sformatf("rail %0d row %0d window %0d cycles after the row two before", rail, r,
                          delay));
        end
      end
    end
  end

  // Update of the pose filter and the pose record that follows
  task automatic update(input bit [1:0] rails, input logic [15:0] shift_a, input logic [15:0] shift_b,
                        input bit open);
    int waited;
    logic [63:0] beat0;
    shift[0] <= shift_a;
    shift[1] <= shift_b;
    forced_open <= open;
    present <= rails;
    update_number <= update_number + 16'd1;
    update_status <= 12'($urandom()) | 12'h800;
    pose_x[0] <= $urandom();
    pose_x[1] <= $urandom();
    pose_x[2] <= $urandom();
    update_done <= 1'b1;
    @(posedge clk);
    update_done <= 1'b0;
    waited = 0;
    while (!pose_record_valid && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    check(pose_record_valid, "pose record sent");
    beat0 = pose_record_data[63:0];
    check(beat0[63:60] == 4'd2 && beat0[59:44] == update_number
          && beat0[43:32] == (update_status & 12'h41F), "pose record beat 0");
    for (int rail = 0; rail < 2; rail++) begin
      logic [15:0] latency;
      latency = rail == 0 ? beat0[31:16] : beat0[15:0];
      if (rails[rail]) begin
        check((longint'(latency) - (cycle - frame_end_cycle[rail]) <= 3)
              && (longint'(latency) - (cycle - frame_end_cycle[rail]) >= -3),
              $sformatf("rail %0d latency %0d, %0d cycles after the frame end", rail, latency,
                        cycle - frame_end_cycle[rail]));
        check(latency <= 1500, "latency within 1,500 cycles");
      end else begin
        check(latency == 16'hFFFF, $sformatf("rail %0d absent latency %h", rail, latency));
      end
    end
    check(pose_record_data[127:64] == {pose_x[0], pose_x[1]}, "pose record beat 1");
    check(pose_record_data[191:128] == {pose_x[2], shift[0], shift[1]}, "pose record beat 2");
  endtask

  initial begin
    for (int rail = 0; rail < 2; rail++) begin
      enable[rail] = 1'b1;
      row_end[rail] = 1'b0;
      row[rail] = '0;
      short_row[rail] = 1'b0;
      frame_start[rail] = 1'b0;
      frame_end[rail] = 1'b0;
      frame_void[rail] = 1'b0;
      current_buffer[rail] = 1'b0;
      written[rail] = 2'b00;
      frame_seen[rail] = 1'b0;
      shift[rail] = '0;
      previous_usable[rail] = 1'b0;
      last_frame_good[rail] = 1'b0;
      frame_cut[rail] = 1'b0;
      previous_buffer[rail] = 1'b0;
      for (int b = 0; b < 2; b++) begin
        for (int i = 0; i < 512; i++) begin
          buffer[rail][b][i] = '0;
        end
      end
    end
    for (int axis = 0; axis < 3; axis++) begin
      pose_x[axis] = '0;
    end
    rst_n <= 1'b0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    $display("- first frames after reset: every window open");
    fork
      run_frame(0, -1, -1);
      begin
        repeat (40) @(posedge clk);
        run_frame(1, -1, -1);
      end
    join
    repeat (300) @(posedge clk);

    $display("- update of both rails, then a frame gated with the shifted columns");
    update(2'b11, 16'd100, -16'sd200, 1'b0);
    repeat (100) @(posedge clk);
    fork
      run_frame(0, -1, -1);
      run_frame(1, -1, -1);
    join
    repeat (250) @(posedge clk);

    $display("- shifts that saturate at both ends");
    update(2'b11, 16'd32000, -16'sd32000, 1'b0);
    repeat (100) @(posedge clk);
    fork
      run_frame(0, -1, -1);
      run_frame(1, -1, -1);
    join
    repeat (250) @(posedge clk);

    $display("- windows forced open, and a short row that voids rail A's frame");
    update(2'b11, 16'd5, 16'd7, 1'b1);
    repeat (100) @(posedge clk);
    fork
      run_frame(0, 100, -1);
      run_frame(1, -1, -1);
    join
    repeat (250) @(posedge clk);

    $display("- rail A absent after its void frame; a cut frame opens the next one");
    update(2'b10, 16'd50, -16'sd50, 1'b0);
    repeat (100) @(posedge clk);
    fork
      begin
        run_frame(0, -1, 300);
        run_frame(0, -1, -1);
      end
      run_frame(1, -1, -1);
    join
    repeat (250) @(posedge clk);

    $display("- rail B ends after the update: its first windows follow its own frame end");
    fork
      begin
        update(2'b01, -16'sd300, 16'd1000, 1'b0);
        repeat (100) @(posedge clk);
        run_frame(0, -1, -1);
      end
      begin
        repeat (100) @(posedge clk);
        run_frame(1, -1, -1);
        repeat (200) @(posedge clk);
        run_frame(1, -1, -1);
      end
    join
    repeat (100) @(posedge clk);

    $display("- %0d row windows checked at their gate, written %0d to %0d cycles after the row two before",
             windows_checked, delay_low, delay_high);
    check(windows_checked > 5000, "row windows checked");
    $display("%0d passed, %0d failed", failed == 0 ? 1 : 0, failed == 0 ? 0 : 1);
    $display("checks: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
