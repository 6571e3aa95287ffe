// Stripe front end and candidate network testbench
`timescale 1ns/1ps

module rpe_candidate_net_tb;

  parameter int CANDIDATES = 4;

  localparam int PEAK_LATENCY = 6;
  localparam int POINT_LATENCY = 28;
  localparam int REPLAY_WORDS = 65;
  localparam int REPLAY_ROWS = 256;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic [63:0]      cam_tdata = '0;
  logic             cam_tvalid = 1'b0;
  logic             cam_tlast = 1'b0;
  logic             cam_tuser = 1'b0;
  logic [7:0]       threshold = '0;
  logic             enable = 1'b0;
  logic [7:0]       gate = '0;
  logic             window_write = 1'b0;
  logic             window_parity = 1'b0;
  logic             window_open = 1'b0;
  logic [15:0]      window_column = '0;

  logic             ev_beat;
  logic             ev_frame_start;
  logic             ev_row_end;
  logic [8:0]       ev_row;
  logic             ev_frame_end;
  logic             ev_frame_void;
  logic             ev_in_frame;
  logic             ev_short_row;
  logic             pk_valid;
  logic [7:0]       pk_hit;
  logic [7:0][39:0] pk_record;
  logic             pk_row_end;
  logic             pk_short_row;
  logic [8:0]       pk_row;
  logic             point_valid;
  logic [8:0]       point_row;
  logic [31:0]      point_word;

  always #4.237 clk = ~clk;

  rpe_stripe_front u_front (.*);

  rpe_candidate_net #(.CANDIDATES(CANDIDATES)) u_cand (.*);

  // Run state
  int errors = 0;
  int checks = 0;
  int cycle = 0;
  int points_seen = 0;
  int valid_points_seen = 0;
  int peaks_seen = 0;
  int worst_peak_latency = 0;
  int worst_point_latency = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // Settings as rpe_config applies them: from cycle 2 of the tuser beat,
  // or at once after a frame end for an immediate disable
  logic [7:0] next_threshold = '0;
  logic [7:0] next_gate = '0;
  logic       next_enable = 1'b0;
  logic       disable_at_end = 1'b0;
  logic       disable_armed = 1'b0;
  logic [7:0] disable_threshold = '0;
  logic [7:0] disable_gate = '0;

  always @(posedge clk) begin
    if (ev_frame_start) begin
      threshold <= next_threshold;
      gate <= next_gate;
      enable <= next_enable;
    end else if (disable_armed && ev_frame_end) begin
      enable <= 1'b0;
      threshold <= disable_threshold;
      gate <= disable_gate;
      disable_armed <= 1'b0;
      disable_at_end <= 1'b0;
    end
  end

  // Window writes, as rpe_window_gen would make them
  typedef struct {
    int          edge_number;
    logic        parity;
    logic        open;
    logic [15:0] column;
  } window_write_t;

  window_write_t window_writes[$];
  logic        entry_open [2] = '{1'b1, 1'b1};
  logic [15:0] entry_column [2] = '{16'd0, 16'd0};
  logic        row_window_open [512];
  logic [15:0] row_window_column [512];

  always @(negedge clk) begin
    window_write <= 1'b0;
    foreach (window_writes[index]) begin
      if (window_writes[index].edge_number == cycle + 1) begin
        window_write <= 1'b1;
        window_parity <= window_writes[index].parity;
        window_open <= window_writes[index].open;
        window_column <= window_writes[index].column;
      end
    end
  end

  always @(posedge clk) begin
    if (window_write) begin
      entry_open[window_parity] <= window_open;
      entry_column[window_parity] <= window_column;
    end
  end

  task automatic schedule_window(input int edge_number, input int row);
    window_write_t write;
    write.edge_number = edge_number;
    write.parity = row[0];
    write.open = row_window_open[row];
    write.column = row_window_column[row];
    window_writes.push_back(write);
  endtask

  // Reference front end on the current row (the specification's formulas)
  int row_pixels [512];
  int peak_count;
  int peak_x [512];
  int peak_v [512];
  int peak_s0 [512];
  int peak_s1 [512];

  function automatic int background(input int x, input int level, input int delivered);
    if (x < 0 || x > 511 || x >= delivered) begin
      return 0;
    end
    return row_pixels[x] > level ? row_pixels[x] - level : 0;
  endfunction

  function automatic int smooth(input int x, input int level, input int delivered);
    if (x < 0 || x > 511) begin
      return 0;
    end
    return (background(x - 1, level, delivered) + 2 * background(x, level, delivered)
            + background(x + 1, level, delivered) + 2) >> 2;
  endfunction

  task automatic find_peaks(input int level, input int delivered);
    int value;
    peak_count = 0;
    for (int x = 0; x < delivered; x++) begin
      value = smooth(x, level, delivered);
      if (value >= 1 && value > smooth(x - 1, level, delivered)
          && value >= smooth(x + 1, level, delivered)) begin
        peak_x[peak_count] = x;
        peak_v[peak_count] = value;
        peak_s0[peak_count] = 0;
        peak_s1[peak_count] = 0;
        for (int offset = -3; offset <= 3; offset++) begin
          peak_s0[peak_count] += background(x + offset, level, delivered);
          peak_s1[peak_count] += offset * background(x + offset, level, delivered);
        end
        peak_count++;
      end
    end
  endtask

  // Reference network and divider on the peaks found
  function automatic int round_divide(input int numerator, input int divisor);
    int magnitude;
    magnitude = (2 * (numerator < 0 ? -numerator : numerator) + divisor) / (2 * divisor);
    return numerator < 0 ? -magnitude : magnitude;
  endfunction

  function automatic logic [31:0] reference_word(input logic open, input int column,
                                                 input int half_width);
    int order [$];
    int chosen;
    int distance;
    int result;
    for (int index = 0; index < peak_count; index++) begin
      order.push_back(index);
    end
    // Sort by intensity, then column (insertion sort keeps it simple)
    for (int i = 1; i < order.size(); i++) begin
      for (int j = i; j > 0; j--) begin
        if (peak_v[order[j]] > peak_v[order[j-1]]
            || (peak_v[order[j]] == peak_v[order[j-1]] && peak_x[order[j]] < peak_x[order[j-1]])) begin
          int swap;
          swap = order[j];
          order[j] = order[j-1];
          order[j-1] = swap;
        end
      end
    end
    chosen = -1;
    for (int rank = 0; rank < CANDIDATES && rank < order.size(); rank++) begin
      distance = 64 * peak_x[order[rank]] - column;
      if (distance < 0) begin
        distance = -distance;
      end
      if (chosen < 0 && (open || distance <= 64 * half_width)) begin
        chosen = order[rank];
      end
    end
    if (chosen < 0 || peak_s0[chosen] == 0) begin
      return 32'd0;
    end
    result = 64 * peak_x[chosen] + round_divide(64 * peak_s1[chosen], peak_s0[chosen]);
    if (result < 0) begin
      result = 0;
    end
    if (result > 65535) begin
      result = 65535;
    end
    return {1'b1, 15'd0, 16'(result)};
  endfunction

  // Expected peak records, one entry per beat of a frame
  typedef struct {
    int             row;
    int             beat;
    logic [7:0]     hit;
    logic [7:0][39:0] record;
    logic           row_end;
    logic           short_row;
    int             deadline;
  } beat_expect_t;

  beat_expect_t beat_expects[$];
  int           beats_pushed = 0;
  int           beats_popped = 0;
  int           waiting_beat = -1;

  // Set the deadline of a beat, by its number, when its last
  // neighbour arrives
  task automatic complete_beat(input int number, input int deadline, input logic cut);
    int index;
    index = number - beats_popped;
    if (index < 0 || index >= beat_expects.size()) begin
      fail($sformatf("beat %0d left before its next beat", number));
    end else begin
      beat_expects[index].deadline = deadline;
      if (cut) begin
        beat_expects[index].row_end = 1'b1;
        beat_expects[index].short_row = 1'b1;
      end
    end
  endtask

  // Expected points
  typedef struct {
    int          row;
    logic [31:0] word;
    int          deadline;
    int          source_cycle;
  } point_expect_t;

  point_expect_t point_expects[$];

  // Expected port events
  typedef struct {
    int         edge_number;
    logic       frame_start;
    logic       row_end;
    logic [8:0] row;
    logic       frame_end;
    logic       frame_void;
    logic       short_row;
  } event_expect_t;

  event_expect_t event_expects[$];
  int            beat_edges[$];

  // Reference frame tracker
  logic in_frame = 1'b0;
  int   frame_row = 0;
  int   row_beat = 0;
  logic frame_short = 1'b0;
  int   frame_threshold = 0;
  int   frame_gate = 0;
  logic frame_enable = 1'b0;

  // Idle cycles inside rows
  int   plan_gap_percent = 0;

  // Send one beat at the next rising edge; returns the edge number
  task automatic drive_beat(input logic [63:0] data, input logic last, input logic user,
                            output int edge_number);
    @(negedge clk);
    cam_tdata <= data;
    cam_tvalid <= 1'b1;
    cam_tlast <= last;
    cam_tuser <= user;
    edge_number = cycle + 1;
    @(negedge clk);
    cam_tvalid <= 1'b0;
    cam_tlast <= 1'b0;
    cam_tuser <= 1'b0;
  endtask

  // Drive a beat from the current falling edge, for beats back to back
  task automatic drive_beat_fast(input logic [63:0] data, input logic last, input logic user,
                                 output int edge_number);
    cam_tdata <= data;
    cam_tvalid <= 1'b1;
    cam_tlast <= last;
    cam_tuser <= user;
    edge_number = cycle + 1;
    @(negedge clk);
    cam_tvalid <= 1'b0;
    cam_tlast <= 1'b0;
    cam_tuser <= 1'b0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  function automatic logic [63:0] beat_data(input int beat);
    logic [63:0] data;
    for (int lane = 0; lane < 8; lane++) begin
      data[8*lane +: 8] = 8'(row_pixels[8*beat + lane]);
    end
    return data;
  endfunction

  // Settings that the next tuser applies
  task automatic start_frame(input int level, input int half_width, input logic enabled);
    next_threshold = 8'(level);
    next_gate = 8'(half_width);
    next_enable = enabled;
  endtask

  // Send the first beats of row_pixels as a row, with tlast on its last
  // beat or not
  task automatic send_row(input int beats, input logic last_flag, input logic user_first);
    int edge_number;
    logic last;
    find_peaks(user_first ? next_threshold : frame_threshold, 8 * beats);
    for (int beat = 0; beat < beats; beat++) begin
      last = (beat == beats - 1) && last_flag;
      if (plan_gap_percent > 0 && beat > 0 && $urandom_range(99) < plan_gap_percent) begin
        idle($urandom_range(99) == 0 ? $urandom_range(80, 20) : $urandom_range(3, 1));
      end
      drive_beat_fast(beat_data(beat), last, user_first && beat == 0, edge_number);
      take_beat(edge_number, last, user_first && beat == 0, beat);
    end
  endtask

  // Reference tracking of a beat taken at edge_number
  task automatic take_beat(input int edge_number, input logic last, input logic user, input int beat);
    event_expect_t expect_event;
    beat_expect_t  expect_beat;
    logic          row_last;
    logic          row_short;

    beat_edges.push_back(edge_number);
    expect_event = '{edge_number + 1, 1'b0, 1'b0, 9'd0, 1'b0, 1'b0, 1'b0};
    expect_event.frame_start = user;

    if (user) begin
      if (in_frame) begin
        expect_event.frame_void = 1'b1;
        // The held beat of a cut row completes now
        if (waiting_beat >= 0) begin
          complete_beat(waiting_beat, edge_number + PEAK_LATENCY, 1'b1);
          waiting_beat = -1;
        end
        window_writes.delete();
      end
      in_frame = 1'b1;
      frame_row = 0;
      row_beat = 0;
      frame_short = 1'b0;
      frame_threshold = next_threshold;
      frame_gate = next_gate;
      frame_enable = next_enable;
      schedule_window(edge_number + 8, 0);
      schedule_window(edge_number + 9, 1);
    end

    if (in_frame) begin
      if (beat != row_beat) begin
        fail($sformatf("testbench beat %0d against tracker %0d", beat, row_beat));
      end
      row_last = last || row_beat == 63;
      row_short = row_beat < 31;
      // Complete the previous beat of the row
      if (waiting_beat >= 0) begin
        complete_beat(waiting_beat, edge_number + PEAK_LATENCY, 1'b0);
        waiting_beat = -1;
      end
      // Peaks of this beat, found by the caller on the row as delivered
      expect_beat.row = frame_row;
      expect_beat.beat = row_beat;
      expect_beat.hit = '0;
      expect_beat.record = '0;
      for (int index = 0; index < peak_count; index++) begin
        if (peak_x[index] / 8 == row_beat) begin
          expect_beat.hit[peak_x[index] % 8] = 1'b1;
          expect_beat.record[peak_x[index] % 8] = {9'(peak_x[index]), 8'(peak_v[index]),
                                                   11'(peak_s0[index]), 12'(peak_s1[index])};
        end
      end
      expect_beat.row_end = row_last;
      expect_beat.short_row = row_last && row_short;
      expect_beat.deadline = row_last ? edge_number + PEAK_LATENCY : -1;
      beat_expects.push_back(expect_beat);
      if (!row_last) begin
        waiting_beat = beats_pushed;
      end
      beats_pushed++;

      if (row_last) begin
        expect_event.row_end = 1'b1;
        expect_event.row = 9'(frame_row);
        expect_event.short_row = row_short;
        if (row_short) begin
          frame_short = 1'b1;
        end else if (frame_enable) begin
          point_expect_t expect_point;
          expect_point.row = frame_row;
          expect_point.word = reference_word(entry_open[frame_row % 2],
                                             int'(entry_column[frame_row % 2]), frame_gate);
          expect_point.deadline = edge_number + POINT_LATENCY;
          expect_point.source_cycle = edge_number;
          point_expects.push_back(expect_point);
        end
        if (frame_row + 2 <= 511) begin
          schedule_window(edge_number + 19 + $urandom_range(12), frame_row + 2);
        end
        if (frame_row == 511) begin
          expect_event.frame_end = 1'b1;
          expect_event.frame_void = frame_short;
          in_frame = 1'b0;
        end
        frame_row++;
        row_beat = 0;
      end else begin
        row_beat++;
      end
    end
    event_expects.push_back(expect_event);
  endtask

  // Check port events every cycle
  always @(negedge clk) begin
    event_expect_t expect_event;
    logic beat_seen;
    if (rst_n) begin
      expect_event = '{cycle, 1'b0, 1'b0, 9'd0, 1'b0, 1'b0, 1'b0};
      beat_seen = 1'b0;
      if (event_expects.size() > 0 && event_expects[0].edge_number == cycle) begin
        expect_event = event_expects.pop_front();
      end
      while (beat_edges.size() > 0 && beat_edges[0] < cycle) begin
        beat_seen = beat_edges[0] == cycle - 1;
        void'(beat_edges.pop_front());
      end
      checks++;
      if (ev_beat !== beat_seen || ev_frame_start !== expect_event.frame_start
          || ev_row_end !== expect_event.row_end || ev_frame_end !== expect_event.frame_end
          || ev_frame_void !== expect_event.frame_void || ev_short_row !== expect_event.short_row
          || (expect_event.row_end && ev_row !== expect_event.row)) begin
        fail($sformatf("events beat %b start %b end %b row %0d frame end %b void %b short %b, expected %b %b %b %0d %b %b %b",
                       ev_beat, ev_frame_start, ev_row_end, ev_row, ev_frame_end, ev_frame_void,
                       ev_short_row, beat_seen, expect_event.frame_start, expect_event.row_end,
                       expect_event.row, expect_event.frame_end, expect_event.frame_void,
                       expect_event.short_row));
      end
    end
  end

  // Track ev_in_frame against the reference one cycle late
  logic in_frame_delayed = 1'b0;
  always @(posedge clk) begin
    in_frame_delayed <= in_frame;
  end

  always @(negedge clk) begin
    if (rst_n && ev_in_frame !== in_frame_delayed) begin
      fail($sformatf("ev_in_frame %b, expected %b", ev_in_frame, in_frame_delayed));
    end
  end

  // Check peak records
  always @(negedge clk) begin
    beat_expect_t expect_beat;
    if (rst_n && pk_valid) begin
      checks++;
      if (beat_expects.size() == 0) begin
        fail("peak records without a beat");
      end else begin
        expect_beat = beat_expects.pop_front();
        beats_popped++;
        peaks_seen += $countones(pk_hit);
        for (int pair = 0; pair < 4; pair++) begin
          if (pk_hit[2*pair] && pk_hit[2*pair+1]) begin
            fail($sformatf("row %0d beat %0d: both lanes of pair %0d hit", expect_beat.row,
                           expect_beat.beat, pair));
          end
        end
        if (pk_hit !== expect_beat.hit) begin
          fail($sformatf("row %0d beat %0d: hits %b, expected %b", expect_beat.row,
                         expect_beat.beat, pk_hit, expect_beat.hit));
        end
        for (int lane = 0; lane < 8; lane++) begin
          if (expect_beat.hit[lane] && pk_record[lane] !== expect_beat.record[lane]) begin
            fail($sformatf("row %0d beat %0d lane %0d: record %h, expected %h", expect_beat.row,
                           expect_beat.beat, lane, pk_record[lane], expect_beat.record[lane]));
          end
        end
        if (pk_row_end !== expect_beat.row_end || pk_short_row !== expect_beat.short_row
            || (pk_row_end && !pk_short_row && pk_row !== 9'(expect_beat.row))) begin
          fail($sformatf("row %0d beat %0d: row end %b short %b row %0d, expected %b %b", expect_beat.row,
                         expect_beat.beat, pk_row_end, pk_short_row, pk_row, expect_beat.row_end,
                         expect_beat.short_row));
        end
        if (expect_beat.deadline < 0) begin
          fail($sformatf("row %0d beat %0d left before its next beat", expect_beat.row,
                         expect_beat.beat));
        end else begin
          if (cycle > expect_beat.deadline) begin
            fail($sformatf("row %0d beat %0d late by %0d cycles", expect_beat.row,
                           expect_beat.beat, cycle - expect_beat.deadline));
          end
          if (cycle - (expect_beat.deadline - PEAK_LATENCY) > worst_peak_latency) begin
            worst_peak_latency = cycle - (expect_beat.deadline - PEAK_LATENCY);
          end
        end
      end
    end
  end

  // Check points
  always @(negedge clk) begin
    point_expect_t expect_point;
    if (rst_n && point_valid) begin
      checks++;
      points_seen++;
      if (point_word[31]) begin
        valid_points_seen++;
      end
      if (point_expects.size() == 0) begin
        fail($sformatf("point of row %0d not expected", point_row));
      end else begin
        expect_point = point_expects.pop_front();
        if (point_row !== 9'(expect_point.row) || point_word !== expect_point.word) begin
          fail($sformatf("point row %0d word %h, expected row %0d word %h", point_row, point_word,
                         expect_point.row, expect_point.word));
        end
        if (cycle > expect_point.deadline) begin
          fail($sformatf("point of row %0d late by %0d cycles", point_row,
                         cycle - expect_point.deadline));
        end
        if (cycle - expect_point.source_cycle > worst_point_latency) begin
          worst_point_latency = cycle - expect_point.source_cycle;
        end
      end
    end
  end

  // Row patterns
  task automatic clear_row();
    for (int x = 0; x < 512; x++) begin
      row_pixels[x] = 0;
    end
  endtask

  task automatic add_spot(input int column, input int amplitude, input int width);
    int distance;
    int value;
    for (int x = 0; x < 512; x++) begin
      distance = 64 * x - column;
      if (distance < 0) begin
        distance = -distance;
      end
      if (width > 0 && distance < 64 * width) begin
        value = row_pixels[x] + (amplitude * (64 * width - distance)) / (64 * width);
        row_pixels[x] = value > 255 ? 255 : value;
      end
    end
  endtask

  task automatic add_noise(input int mask);
    for (int x = 0; x < 512; x++) begin
      row_pixels[x] = row_pixels[x] + ($urandom & mask);
      if (row_pixels[x] > 255) begin
        row_pixels[x] = 255;
      end
    end
  endtask

  task automatic random_row();
    clear_row();
    add_noise($urandom_range(1) ? 8'h0F : 8'h3F);
    repeat ($urandom_range(3, 1)) begin
      add_spot($urandom_range(511 * 64), $urandom_range(255, 20), $urandom_range(6, 1));
    end
  endtask

  // Hand-made rows, by number
  task automatic pattern_row(input int pattern);
    clear_row();
    case (pattern)
      // Maxima at the beat boundaries (lanes 7 and 0)
      0: begin
        row_pixels[7] = 90;
        row_pixels[8] = 40;
        row_pixels[16] = 120;
        row_pixels[15] = 60;
        row_pixels[17] = 60;
        row_pixels[31] = 200;
        row_pixels[32] = 199;
      end
      // Plateaus: the leftmost pixel is marked
      1: begin
        for (int x = 100; x < 106; x++) row_pixels[x] = 80;
        for (int x = 200; x < 202; x++) row_pixels[x] = 150;
        for (int x = 300; x < 340; x++) row_pixels[x] = 30;
      end
      // Row edges: pixel 0 and pixel 511
      2: begin
        row_pixels[0] = 60;
        row_pixels[1] = 20;
        row_pixels[510] = 50;
        row_pixels[511] = 180;
      end
      // Pixel 0 alone: v[0] equals the smoothed v[-1] that the rule forces to 0
      3: begin
        row_pixels[0] = 2;
        row_pixels[300] = 9;
      end
      // Ties: equal peaks, the lower column ranks first
      4: begin
        add_spot(50 * 64, 100, 2);
        add_spot(150 * 64, 100, 2);
        add_spot(250 * 64, 100, 2);
        add_spot(350 * 64, 100, 2);
        add_spot(450 * 64, 100, 2);
        add_spot(500 * 64, 120, 2);
      end
      // Four maxima in one beat, across every beat
      5: begin
        for (int x = 0; x < 512; x++) row_pixels[x] = (x % 2 == 1) ? 60 + (x % 7) * 20 : 0;
      end
      // Negative S1: heavy left flank
      6: begin
        row_pixels[197] = 150;
        row_pixels[198] = 160;
        row_pixels[199] = 170;
        row_pixels[200] = 175;
        row_pixels[201] = 20;
        row_pixels[203] = 5;
      end
      // Many peaks of falling intensity from right to left
      7: begin
        for (int index = 0; index < 10; index++) add_spot((40 + 45 * index) * 64, 30 + 20 * index, 2);
      end
      // Empty row
      8: begin
      end
      // Peak in the last pixels of a 40-beat row
      9: begin
        row_pixels[318] = 90;
        row_pixels[319] = 200;
        row_pixels[320] = 250;
      end
      // Steep stripe with saturated pixels
      default: begin
        add_spot(222 * 64 + 17, 255, 6);
        add_spot(230 * 64, 255, 1);
      end
    endcase
  endtask

  // Frame plan: rows, their lengths and tlast
  int   plan_pixels [512][512];
  int   plan_row_beats [512];
  logic plan_row_last [512];
  int   plan_rows = 0;
  int   plan_cut_beats = 0;

  task automatic store_row(input int row, input int beats, input logic last);
    for (int x = 0; x < 512; x++) begin
      plan_pixels[row][x] = row_pixels[x];
    end
    plan_row_beats[row] = beats;
    plan_row_last[row] = last || beats < 64;
  endtask

  task automatic load_row(input int row);
    for (int x = 0; x < 512; x++) begin
      row_pixels[x] = plan_pixels[row][x];
    end
  endtask

  // Windows of a frame: open, near one of the row's peaks or anywhere
  task automatic plan_windows(input int level, input int open_percent);
    int aimed;
    for (int row = 0; row < 512; row++) begin
      row_window_open[row] = $urandom_range(99) < open_percent;
      row_window_column[row] = 16'($urandom_range(32767));
      if (row < plan_rows && !row_window_open[row] && $urandom_range(99) < 70) begin
        load_row(row);
        find_peaks(level, 8 * plan_row_beats[row]);
        if (peak_count > 0) begin
          aimed = $urandom_range(peak_count - 1);
          if ($urandom_range(1)) begin
            for (int index = 0; index < peak_count; index++) begin
              if (peak_v[index] > peak_v[aimed]) begin
                aimed = index;
              end
            end
          end
          row_window_column[row] = 16'(64 * peak_x[aimed] + 32768 + $urandom_range(1200) - 600)
                                   - 16'd32768;
        end
      end
    end
  endtask

  // Send the planned rows, then the partial row that the next tuser cuts
  task automatic send_frame(input int gap_percent);
    plan_gap_percent = gap_percent;
    for (int row = 0; row < plan_rows; row++) begin
      load_row(row);
      if (row == 511 && disable_at_end) begin
        disable_armed = 1'b1;
      end
      send_row(plan_row_beats[row], plan_row_last[row], row == 0);
    end
    if (plan_cut_beats > 0) begin
      load_row(plan_rows);
      send_row(plan_cut_beats, 1'b0, 1'b0);
    end
  endtask

  // Core reset for a few cycles: the datapath forgets everything in flight
  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    beat_expects.delete();
    point_expects.delete();
    event_expects.delete();
    beat_edges.delete();
    window_writes.delete();
    beats_pushed = 0;
    beats_popped = 0;
    waiting_beat = -1;
    in_frame = 1'b0;
    entry_open = '{1'b1, 1'b1};
    entry_column = '{16'd0, 16'd0};
    idle(3);
    rst_n = 1'b1;
  endtask

  // A lone tuser beat, with tlast or not
  task automatic send_tuser(input logic last);
    int edge_number;
    clear_row();
    find_peaks(0, 8);
    drive_beat(64'd0, last, 1'b1, edge_number);
    take_beat(edge_number, last, 1'b1, 0);
  endtask

  // A tuser one cycle after the last beat of the current row
  task automatic send_tuser_next(input logic last);
    int edge_number;
    clear_row();
    find_peaks(0, 8);
    drive_beat_fast(64'd0, last, 1'b1, edge_number);
    take_beat(edge_number, last, 1'b1, 0);
  endtask

  // Replay rows written by the reference model (cross-check mode)
  logic [63:0] replay [1 + REPLAY_ROWS * REPLAY_WORDS];
  int          replay_rows = 0;
  int          replay_mismatches = 0;

  task automatic run_replay(input string path);
    logic [63:0] header;
    logic [31:0] model_word;
    int          beats;
    $readmemh(path, replay);
    replay_rows = int'(replay[0][15:0]);
    $display("replaying %0d rows of %s", replay_rows, path);
    start_frame(int'(replay[0][23:16]), int'(replay[0][31:24]), 1'b1);
    for (int row = 0; row < replay_rows; row++) begin
      header = replay[1 + row * REPLAY_WORDS];
      row_window_open[row] = header[16];
      row_window_column[row] = header[15:0];
    end
    for (int row = 0; row < replay_rows; row++) begin
      header = replay[1 + row * REPLAY_WORDS];
      model_word = header[63:32];
      for (int beat = 0; beat < 64; beat++) begin
        for (int lane = 0; lane < 8; lane++) begin
          row_pixels[8*beat + lane] = int'(replay[2 + row * REPLAY_WORDS + beat][8*lane +: 8]);
        end
      end
      beats = int'(header[30:24]);
      send_row(beats, 1'b1, row == 0);
      // The tracker computed its own word: compare it with the model's
      if (beats >= 32) begin
        if (point_expects.size() == 0 || point_expects[point_expects.size()-1].word !== model_word) begin
          replay_mismatches++;
          fail($sformatf("replay row %0d: model word %h, testbench reference %h", row, model_word,
                         point_expects.size() > 0 ? point_expects[point_expects.size()-1].word : 32'hx));
        end
      end
    end
    idle(4);
    send_tuser(1'b0);
    idle(60);
  endtask

  // Stimulus
  string replay_path;
  int    edge_number;
  logic [31:0] expect_stripe;

  initial begin
    if ($value$plusargs("seed=%d", edge_number)) begin
      void'($urandom(edge_number));
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    idle(3);

    // Beats before the first tuser are ignored
    $display("beats outside frames");
    for (int beat = 0; beat < 3; beat++) begin
      drive_beat(64'hFFFF_0000_FFFF_0000, beat == 2, 1'b0, edge_number);
      take_beat(edge_number, beat == 2, 1'b0, 0);
    end
    idle(5);

    if ($value$plusargs("rows=%s", replay_path)) begin
      run_replay(replay_path);
    end

    // Frame 0: hand-made and random rows, complete
    $display("frame 0: hand-made and random rows, complete");
    start_frame(0, 6, 1'b1);
    plan_rows = 512;
    plan_cut_beats = 0;
    for (int row = 0; row < 512; row++) begin
      if (row < 22) begin
        pattern_row(row % 11);
        store_row(row, row % 11 == 9 ? 40 : 64, 1'b1);
      end else begin
        random_row();
        store_row(row, row % 7 == 0 ? $urandom_range(64, 32) : 64, row % 5 != 0);
      end
    end
    plan_windows(0, 40);
    for (int row = 0; row < 22; row++) begin
      row_window_open[row] = row < 11;
    end
    row_window_column[12] = 16'(16 * 64 + 60);
    row_window_column[15] = 16'(250 * 64 + 40);
    row_window_column[16] = 16'(45 * 64);
    row_window_column[17] = 16'(200 * 64 - 384);
    row_window_column[18] = 16'(400 * 64 + 10);
    send_frame(15);

    // Beats between frames are ignored
    idle(30);
    $display("beats between frames");
    for (int beat = 0; beat < 2; beat++) begin
      drive_beat(64'h0102_0304_0506_0708, 1'b1, 1'b0, edge_number);
      take_beat(edge_number, 1'b1, 1'b0, 0);
    end
    idle(30);

    // Frame 1: rows of 31, 32, 33 and 1 beat; the short rows void it
    $display("frame 1: short rows, void at its end");
    start_frame(0, 0, 1'b1);
    for (int row = 0; row < 512; row++) begin
      random_row();
      if (row == 7) begin
        clear_row();
        add_spot(100 * 64, 200, 3);
      end
      store_row(row, row == 1 ? 31 : row == 2 ? 32 : row == 3 ? 1 : row < 6 ? 33
                     : row % 50 == 7 ? 40 : 1, 1'b1);
    end
    plan_windows(0, 50);
    // A half-width of zero passes exactly the window's own column only
    row_window_open[7] = 1'b0;
    row_window_column[7] = 16'(100 * 64 + 63);
    row_window_open[57] = 1'b0;
    row_window_column[57] = 16'(100 * 64);
    send_frame(0);
    idle(40);

    // Frame 2: cut by a tuser in the middle of a row
    $display("frame 2: cut in the middle of a row");
    start_frame(15, 12, 1'b1);
    plan_rows = 20;
    plan_cut_beats = 10;
    for (int row = 0; row <= plan_rows; row++) begin
      random_row();
      store_row(row, 64, 1'b1);
    end
    plan_windows(15, 30);
    send_frame(10);
    idle(7);

    // Frame 3: starts with the cutting tuser; immediate disable at its end
    $display("frame 3: immediate disable after the last row");
    start_frame(25, 3, 1'b1);
    plan_rows = 512;
    plan_cut_beats = 0;
    for (int row = 0; row < 512; row++) begin
      random_row();
      store_row(row, 64, row % 2 == 0);
    end
    plan_windows(25, 20);
    disable_at_end = 1'b1;
    disable_threshold = 8'd200;
    disable_gate = 8'd0;
    send_frame(5);
    idle(40);

    // Frame 4: disabled, cut right after a row end
    $display("frame 4: disabled, cut after a row end");
    start_frame(10, 5, 1'b0);
    plan_rows = 40;
    for (int row = 0; row < plan_rows; row++) begin
      random_row();
      store_row(row, 64, 1'b1);
    end
    plan_windows(10, 30);
    send_frame(0);

    // Frame 5: enabled again, ties and gates only, then cut
    $display("frame 5: ties and gates");
    start_frame(5, 40, 1'b1);
    plan_rows = 64;
    for (int row = 0; row < plan_rows; row++) begin
      pattern_row(row % 2 == 0 ? 4 : 7);
      store_row(row, 64, 1'b1);
    end
    plan_windows(5, 0);
    send_frame(0);
    send_tuser(1'b1);
    idle(60);

    // Frame 6: a core reset in the middle of a row, then a new frame
    $display("frame 6: core reset in the middle of a row");
    start_frame(12, 8, 1'b1);
    plan_rows = 3;
    plan_cut_beats = 20;
    for (int row = 0; row <= plan_rows; row++) begin
      random_row();
      store_row(row, 64, 1'b1);
    end
    plan_windows(12, 30);
    send_frame(0);
    core_reset();
    idle(2);
    plan_rows = 6;
    plan_cut_beats = 0;
    for (int row = 0; row < plan_rows; row++) begin
      random_row();
      store_row(row, 64, 1'b1);
    end
    plan_windows(12, 30);
    send_frame(0);
    send_tuser(1'b0);
    idle(60);

    // Frame 7: windows on the stripe with a brighter decoy 90 pixels away in every row. A tuser
    // one cycle after row 59 applies a half-width that would pass the decoy, but row 59 is
    // still gated with its own frame's half-width.
    $display("frame 7: cut after row 59 by a frame with a wider gate");
    start_frame(20, 4, 1'b1);
    plan_rows = 60;
    plan_cut_beats = 0;
    for (int row = 0; row < 64; row++) begin
      clear_row();
      add_noise(8'h0F);
      add_spot(3110, 150, 3);
      add_spot(3110 + 90 * 64, 230, 3);
      store_row(row, 64, 1'b1);
      row_window_open[row] = 1'b0;
      row_window_column[row] = 16'(3110 + $urandom_range(128) - 64);
    end
    send_frame(0);
    start_frame(20, 120, 1'b1);
    expect_stripe = point_expects.size() > 0 ? point_expects[point_expects.size()-1].word : '0;
    send_tuser_next(1'b1);
    checks++;
    if (expect_stripe[31] != 1'b1 || expect_stripe[15:0] > 16'(3110 + 256)) begin
      fail($sformatf("frame 7: reference word %h of row 59 is not on the stripe", expect_stripe));
    end
    // Rows 1 and 2 of the new frame take the decoy
    for (int row = 1; row < 3; row++) begin
      load_row(row);
      send_row(64, 1'b1, 1'b0);
    end
    send_tuser(1'b0);
    idle(60);

    // Summary
    // A beat of an unfinished row may still wait for its successor
    foreach (beat_expects[index]) begin
      if (beat_expects[index].deadline >= 0) begin
        fail($sformatf("row %0d beat %0d without peak records", beat_expects[index].row,
                       beat_expects[index].beat));
      end
    end
    if (point_expects.size() != 0) begin
      fail($sformatf("%0d points missing, first row %0d", point_expects.size(),
                     point_expects[0].row));
    end
    $display("CANDIDATES %0d: %0d checks, %0d peaks, %0d points (%0d valid), worst latency %0d (peak records) and %0d (points)",
             CANDIDATES, checks, peaks_seen, points_seen, valid_points_seen, worst_peak_latency,
             worst_point_latency);
    if (replay_rows > 0) begin
      $display("replay: %0d rows, %0d words differ from the model", replay_rows, replay_mismatches);
    end
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed (%0d errors)", errors);
    end
    $finish;
  end

endmodule
