// Rail memory unit testbench
`timescale 1ns/1ps

module rpe_rail_memory_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        enable = 1'b0;
  logic        trace = 1'b0;
  logic        ev_frame_start = 1'b0;
  logic        ev_frame_end = 1'b0;
  logic        ev_frame_void = 1'b0;
  logic        ev_row_end = 1'b0;
  logic        ev_short_row = 1'b0;
  logic        point_valid = 1'b0;
  logic [8:0]  point_row = '0;
  logic [31:0] point_word = '0;
  logic        outlier_write = 1'b0;
  logic [8:0]  outlier_row = '0;
  logic        outlier_buffer = 1'b0;
  logic        window_read = 1'b0;
  logic        window_read_buffer = 1'b0;
  logic [8:0]  window_read_row = '0;
  logic        window_grant;
  logic        window_data_valid;
  logic [31:0] window_data;
  logic        pass_read = 1'b0;
  logic        pass_read_buffer = 1'b0;
  logic [8:0]  pass_read_row = '0;
  logic        pass_grant;
  logic        pass_data_valid;
  logic [31:0] pass_data;
  logic        profile_read = 1'b0;
  logic [8:0]  profile_index = '0;
  logic        profile_data_valid;
  logic [31:0] profile_data;
  logic        load_write = 1'b0;
  logic [8:0]  load_index = '0;
  logic [31:0] load_data = '0;
  logic        current_buffer;
  logic        point_buffer;
  logic        point_current;
  logic [1:0]  written;
  logic        record_valid;
  logic [63:0] record_data;

  always #4.237 clk = ~clk;

  rpe_rail_memory #(
    .RAIL(1'b1)
  ) u_mem (.*);

  int          errors = 0;
  int          checks = 0;
  longint      edge_count = 0;

  // Reference state
  logic [31:0] shadow [2][512];
  logic [31:0] profile [512];
  bit          known [2][512];
  int          frame_number = -1;
  int          row_frame = 0;
  longint      tuser_edge = 0;
  longint      row_tuser_edge = 0;
  bit          row_seen = 0;
  logic        row_trace = 1'b0;
  bit          ref_pending = 0;
  int          ref_pending_row = 0;
  int          ref_pending_buffer = 0;
  logic [1:0]  ref_written = 2'b00;

  // Reads on their way: expected data and due edge
  typedef struct {
    longint      due;
    logic [31:0] data;
    bit          known;
  } read_t;

  read_t       window_queue [$];
  read_t       pass_queue [$];
  read_t       profile_queue [$];
  bit          window_taken = 0;
  bit          pass_taken = 0;
  int          window_waits = 0;
  int          pass_waits = 0;
  int          outlier_delays = 0;
  int          late_points = 0;
  int          records_seen = 0;
  int          records_expected = 0;
  int          records_held = 0;
  longint      record_expected_data [$];

  localparam longint CYCLE_LAST = 131071;

  task automatic fail(input string message);
    errors++;
    if (errors < 20) begin
      $display("ERROR at edge %0d: %s", edge_count, message);
    end
  endtask

  // Model every access that the memory samples at this edge
  always @(posedge clk) begin
    bit     net [2];
    bit     outlier_go [2];
    bit     window_go [2];
    bit     pass_go [2];
    int     buffer;
    edge_count++;
    if (rst_n) begin
      // A point goes to the buffer of the frame of the last row that ended
      buffer = row_frame % 2;
      for (int b = 0; b < 2; b++) begin
        net[b]        = point_valid && buffer == b;
        outlier_go[b] = ref_pending && ref_pending_buffer == b && !net[b];
        window_go[b]  = window_read && window_read_buffer == b && !net[b] && !outlier_go[b];
        pass_go[b]    = pass_read && pass_read_buffer == b && !net[b] && !outlier_go[b] && !window_go[b];
      end
      checks++;
      if (window_grant !== (window_go[0] || window_go[1])) begin
        fail($sformatf("window grant %b", window_grant));
      end
      if (pass_grant !== (pass_go[0] || pass_go[1])) begin
        fail($sformatf("pass grant %b", pass_grant));
      end
      window_taken = window_grant;
      pass_taken   = pass_grant;
      if (window_read && !window_grant) window_waits++;
      if (pass_read && !pass_grant) pass_waits++;
      for (int b = 0; b < 2; b++) begin
        if (window_go[b]) begin
          window_queue.push_back('{edge_count + 1, shadow[b][window_read_row], known[b][window_read_row]});
        end
        if (pass_go[b]) begin
          pass_queue.push_back('{edge_count + 1, shadow[b][pass_read_row], known[b][pass_read_row]});
        end
      end
      if (profile_read) begin
        profile_queue.push_back('{edge_count + 1, profile[profile_index], 1'b1});
      end

      // Writes land after the reads of this edge
      // The write cycle counts from the tuser of the point's own frame and holds at its last count.
      // A point is recorded by the trace setting in force when its row ended.
      if (point_valid) begin
        longint write_cycle;
        if (row_frame != frame_number) late_points++;
        shadow[buffer][point_row] = point_word;
        known[buffer][point_row] = 1'b1;
        if (point_word[31] && row_trace) begin
          write_cycle = edge_count - row_tuser_edge;
          if (write_cycle >= CYCLE_LAST) begin
            write_cycle = CYCLE_LAST;
            records_held++;
          end
          records_expected++;
          record_expected_data.push_back({4'd3, 1'b1, point_row, point_word[15:0],
                                          17'(write_cycle), 1'b0, 16'(row_frame)});
        end
      end
      for (int b = 0; b < 2; b++) begin
        if (outlier_go[b]) begin
          shadow[b][ref_pending_row][30] = 1'b1;
          ref_pending = 0;
        end
      end
      if (ref_pending && point_valid) outlier_delays++;
      if (outlier_write) begin
        if (ref_pending) fail("outlier write while one is pending");
        ref_pending = 1;
        ref_pending_row = outlier_row;
        ref_pending_buffer = outlier_buffer;
      end
      if (load_write) begin
        profile[load_index] = load_data;
      end

      // Frame events seen by the memory at this edge
      if (ev_row_end && !ev_short_row) begin
        row_frame = frame_number < 0 ? 0 : frame_number;
        row_tuser_edge = tuser_edge;
        row_seen = 1'b1;
        row_trace = trace;
      end
      if (!enable) begin
        ref_written = 2'b00;
      end else if (ev_frame_start) begin
        ref_written[(frame_number + 1) % 2] = 1'b0;
      end else if (ev_frame_end && !ev_frame_void) begin
        ref_written[frame_number % 2] = 1'b1;
      end
      if (ev_frame_start) begin
        frame_number++;
        tuser_edge = edge_count - 2;
      end
    end
  end

  // Check the returned data and the state after each edge
  always @(negedge clk) begin
    if (rst_n) begin
      if (window_queue.size() > 0 && window_queue[0].due == edge_count) begin
        read_t entry;
        entry = window_queue.pop_front();
        checks++;
        if (!window_data_valid) fail("window data not valid");
        if (entry.known && window_data !== entry.data) fail($sformatf("window data %h, expected %h", window_data, entry.data));
      end else if (window_data_valid) begin
        fail("window data valid without a read");
      end
      if (pass_queue.size() > 0 && pass_queue[0].due == edge_count) begin
        read_t entry;
        entry = pass_queue.pop_front();
        checks++;
        if (!pass_data_valid) fail("pass data not valid");
        if (entry.known && pass_data !== entry.data) fail($sformatf("pass data %h, expected %h", pass_data, entry.data));
      end else if (pass_data_valid) begin
        fail("pass data valid without a read");
      end
      if (profile_queue.size() > 0 && profile_queue[0].due == edge_count) begin
        read_t entry;
        entry = profile_queue.pop_front();
        checks++;
        if (!profile_data_valid || profile_data !== entry.data) begin
          fail($sformatf("profile data %h valid %b, expected %h", profile_data, profile_data_valid, entry.data));
        end
      end else if (profile_data_valid) begin
        fail("profile data valid without a read");
      end
      if (record_valid) begin
        records_seen++;
        checks++;
        if (record_expected_data.size() == 0) begin
          fail("record without a traced point");
        end else begin
          logic [63:0] expected_record;
          expected_record = record_expected_data.pop_front();
          if (record_data !== expected_record) fail($sformatf("record %h, expected %h", record_data, expected_record));
        end
      end
      checks++;
      if (written !== ref_written) fail($sformatf("written %b, expected %b", written, ref_written));
      if (frame_number >= 0 && current_buffer !== 1'(frame_number % 2)) fail("current buffer");
      if (point_buffer !== 1'(row_frame % 2)) fail("point buffer");
      if (frame_number >= 0 && point_current !== (16'(row_frame) == 16'(frame_number))) fail("point current");
    end
  end

  // Drive one cycle of random traffic
  int point_percent = 20;
  int outlier_gap = 0;

  // Write no point before the first searched row end, as the point network never does
  task automatic random_cycle();
    ev_row_end    <= ($urandom_range(99) < 4);
    ev_short_row  <= ($urandom_range(99) < 30);
    point_valid   <= row_seen && ($urandom_range(99) < point_percent);
    point_row     <= 9'($urandom);
    point_word    <= {1'($urandom), 1'b0, 14'd0, 16'($urandom)};
    outlier_write <= 1'b0;
    if (outlier_gap > 0) begin
      outlier_gap--;
    end else if (!ref_pending && $urandom_range(99) < 30) begin
      outlier_write  <= 1'b1;
      outlier_row    <= 9'($urandom);
      outlier_buffer <= 1'($urandom);
      outlier_gap    = 7;
    end
    // Requesters hold their request until it is granted
    if (!window_read || window_taken) begin
      window_read        <= ($urandom_range(99) < 40);
      window_read_buffer <= 1'($urandom);
      window_read_row    <= 9'($urandom);
    end
    if (!pass_read || pass_taken) begin
      pass_read        <= ($urandom_range(99) < 60);
      pass_read_buffer <= 1'($urandom);
      pass_read_row    <= 9'($urandom);
    end
  endtask

  task automatic quiet();
    point_valid    <= 1'b0;
    outlier_write  <= 1'b0;
    window_read    <= 1'b0;
    pass_read      <= 1'b0;
    ev_frame_start <= 1'b0;
    ev_frame_end   <= 1'b0;
    ev_frame_void  <= 1'b0;
    ev_row_end     <= 1'b0;
    ev_short_row   <= 1'b0;
    profile_read   <= 1'b0;
    load_write     <= 1'b0;
  endtask

  // End a traced frame's row, change the settings as the next event does, then write its point
  // An immediate disable applies one cycle after the row end event of a frame's last row. A tuser
  // one cycle after a row's last beat gives its frame start a cycle after the row end, and its
  // settings apply a cycle after that. The point is written 20 cycles after the row's last beat.
  int late_cases = 0;

  task automatic late_point(input string name, input bit cut, input logic frame_trace,
                            input logic next_trace);
    int records_before;
    int row;
    row = cut ? 19 : 511;
    quiet();
    enable <= 1'b1;
    trace <= frame_trace;
    ev_frame_start <= 1'b1;
    @(posedge clk);
    quiet();
    repeat (40) @(posedge clk);
    ev_row_end <= 1'b1;
    ev_frame_end <= !cut;
    @(posedge clk);
    quiet();
    if (cut) begin
      ev_frame_start <= 1'b1;
      ev_frame_void <= 1'b1;
      @(posedge clk);
      quiet();
      trace <= next_trace;
      repeat (16) @(posedge clk);
    end else begin
      enable <= 1'b0;
      trace <= next_trace;
      repeat (17) @(posedge clk);
    end
    records_before = records_seen;
    point_valid <= 1'b1;
    point_row <= 9'(row);
    point_word <= {1'b1, 15'd0, 16'(3110 + row)};
    @(posedge clk);
    quiet();
    repeat (4) @(posedge clk);
    checks++;
    late_cases++;
    if (records_seen - records_before != int'(frame_trace)) begin
      fail($sformatf("%s: %0d records of row %0d, expected %0d", name, records_seen - records_before, row,
                     int'(frame_trace)));
    end
  endtask

  initial begin
    for (int b = 0; b < 2; b++) begin
      for (int r = 0; r < 512; r++) begin
        known[b][r] = 1'b0;
        shadow[b][r] = '0;
      end
    end
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    // Load the design profile and read it back at fixed latency
    $display("profile load and read");
    for (int i = 0; i < 512; i++) begin
      load_write <= 1'b1;
      load_index <= 9'(i);
      load_data  <= $urandom;
      @(posedge clk);
    end
    load_write <= 1'b0;
    for (int i = 0; i < 600; i++) begin
      profile_read  <= ($urandom_range(99) < 70);
      profile_index <= i < 512 ? 9'(i) : 9'($urandom);
      @(posedge clk);
    end
    profile_read <= 1'b0;
    repeat (3) @(posedge clk);

    // Frames with random writes, masked writes and competing reads
    $display("frames with random traffic");
    enable <= 1'b1;
    trace  <= 1'b1;
    for (int frame = 0; frame < 8; frame++) begin
      quiet();
      ev_frame_start <= 1'b1;
      @(posedge clk);
      ev_frame_start <= 1'b0;
      trace <= (frame != 3);
      point_percent = (frame == 5) ? 90 : 20;
      for (int cycle = 0; cycle < 3000; cycle++) begin
        random_cycle();
        @(posedge clk);
      end
      quiet();
      ev_frame_end  <= 1'b1;
      ev_frame_void <= (frame == 2);
      @(posedge clk);
      quiet();
      repeat (4) @(posedge clk);
      if (frame == 6) begin
        enable <= 1'b0;
        repeat (3) @(posedge clk);
        enable <= 1'b1;
      end
    end

    // End rows shortly before and after the write cycle's last count
    $display("long frame");
    quiet();
    ev_frame_start <= 1'b1;
    @(posedge clk);
    quiet();
    repeat (131030) @(posedge clk);
    for (int row = 0; row < 4; row++) begin
      ev_row_end <= 1'b1;
      @(posedge clk);
      quiet();
      repeat (19) @(posedge clk);
      point_valid <= 1'b1;
      point_row   <= 9'(row);
      point_word  <= {1'b1, 15'd0, 16'(row + 1)};
      @(posedge clk);
      quiet();
      repeat (row == 0 ? 5 : 30) @(posedge clk);
    end
    ev_frame_end <= 1'b1;
    @(posedge clk);
    quiet();
    repeat (4) @(posedge clk);

    // Points of an ended frame follow its own trace setting
    $display("trace setting of the point's frame");
    late_point("disable with trace clear at the end of a traced frame", 1'b0, 1'b1, 1'b0);
    late_point("disable with trace set at the end of an untraced frame", 1'b0, 1'b0, 1'b1);
    late_point("traced frame cut after row 19 by an untraced one", 1'b1, 1'b1, 1'b0);
    late_point("untraced frame cut after row 19 by a traced one", 1'b1, 1'b0, 1'b1);
    enable <= 1'b1;
    trace <= 1'b1;

    // A frame cut short keeps its buffer flag clear
    $display("void frame and disable");
    ev_frame_start <= 1'b1;
    ev_frame_void  <= 1'b1;
    @(posedge clk);
    quiet();
    repeat (5) @(posedge clk);
    enable <= 1'b0;
    repeat (5) @(posedge clk);
    repeat (5) @(posedge clk);

    $display("window waits %0d, pass waits %0d, delayed outlier writes %0d, records %0d, points of an ended frame %0d, held write cycles %0d",
             window_waits, pass_waits, outlier_delays, records_seen, late_points, records_held);
    if (window_waits == 0 || pass_waits == 0 || outlier_delays == 0) fail("a conflict was never exercised");
    if (late_points == 0) fail("no point of an ended frame");
    if (late_cases != 4) fail("trace cases not all run");
    if (records_held == 0) fail("no write cycle held at its last count");
    if (records_seen != records_expected || records_seen == 0) fail("record count");
    if (window_queue.size() != 0 || pass_queue.size() != 0 || profile_queue.size() != 0) fail("reads left over");
    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
