// RPE testbench monitor

`timescale 1ns/1ps

module rpe_tb_monitor (
  input  logic                      clk_core,
  input  logic                      clk_fabric,
  input  logic                      rst_core_n,
  input  logic                      rst_fabric_n,
  input  longint                    cycle,
  input  longint                    period_ps,
  input  bit                        backpressure,
  input  bit                        workload,
  input  bit                        run_end,
  input  logic [1:0]                cam_tvalid,
  input  logic [1:0]                cam_tready,
  input  logic [1:0]                cam_tlast,
  input  logic [1:0]                cam_tuser,
  input  logic                      host_tready,
  input  logic [63:0]               meas_tdata,
  input  logic                      meas_tvalid,
  input  logic                      meas_tlast,
  input  logic                      meas_tready,
  output rpe_tb_pkg::error_counts_t errors,
  output bit                        done
);
  import rpe_tb_pkg::*;

  localparam int FRAME_MAX = 1024;
  localparam int POSE_MAX = 1024;
  localparam int POINT_MAX = 16384;
  localparam int SEARCH_AHEAD = 4096;

  // Slack from a window write to its pose record on an idle port
  localparam int POSE_RECORD_SLACK = 256;
  // Cycles from the row-0 window write of the last present rail to the first beat of the pose
  // record: row 1's window in the next cycle, the record one cycle later, the formatter's
  // cycle to meas_tvalid, and the edge that takes the beat
  localparam int POSE_RECORD_DELAY = 4;
  // Cycles without a beat on the port before a pose record whose arrival is checked exactly
  localparam int QUIET_CYCLES = 8;
  // The formatter's FIFO and places hold 17 beats, so they empty well within this many
  // cycles of meas_tready rising, and no record is dropped while meas_tready stays high
  localparam int DRAIN_CYCLES = 64;

  // Bit 64 marks a line that the file did not fill
  logic [64:0] expect_frame [0:1+8*FRAME_MAX-1];
  logic [64:0] expect_pose [0:1+6*POSE_MAX-1];
  logic [64:0] expect_point_a [0:1+2*POINT_MAX-1];
  logic [64:0] expect_point_b [0:1+2*POINT_MAX-1];

  int expected [4];
  int next_index [4];
  int received [4];
  longint seen [4][0:POINT_MAX-1];

  // Accepted camera beats, four frames deep per rail
  int frames_started [2];
  bit in_frame [2];
  int frame_row [2];
  int row_beats [2];
  longint tuser_cycle [2];
  longint last_accepted [2];
  longint frame_end_cycle [2];
  int ring_frame [2][4];
  int row_end [2][4][512];

  // Reset tracking
  int core_high_edges = 0;
  int core_low_fabric_edges = 0;
  longint last_reset_cycle = -1;

  // Record assembly
  logic [63:0] beats [8];
  int beat_count = 0;
  bit record_first = 1'b1;
  longint record_cycle = 0;
  longint last_beat_cycle = -1;
  longint quiet_before = 0;
  int latency_offset = 0;

  // Figures
  longint stall_cycles = 0;
  int row_latency_max = -1;
  int window_latency_max = -1;
  int profile_records = 0;
  int frames_complete [2];
  longint first_tuser [2];
  longint last_tuser [2];
  longint dropped_all = 0;
  longint dropped_post = 0;
  longint ready_low_last = -1;
  int cut_records = 0;

  // Report an error of one class
  task automatic fail(int kind, string message);
    if (errors[kind] < ERROR_PRINT_LIMIT)
      $display("ERROR %s: cycle %0d: %s", error_name(kind), cycle, message);
    if (errors[kind] == ERROR_PRINT_LIMIT - 1)
      $display("ERROR %s: further errors of this class are counted only", error_name(kind));
    errors[kind] = errors[kind] + 1;
  endtask

  function automatic int record_length(int kind);
    case (kind)
      KIND_FRAME: return 4;
      KIND_POSE:  return 3;
      default:    return 1;
    endcase
  endfunction

  function automatic int capacity(int kind);
    case (kind)
      KIND_FRAME: return FRAME_MAX;
      KIND_POSE:  return POSE_MAX;
      default:    return POINT_MAX;
    endcase
  endfunction

  // Read one line of an expect file, 0 being the count
  function automatic logic [64:0] expect_line(int kind, int line);
    case (kind)
      KIND_FRAME:   return expect_frame[line];
      KIND_POSE:    return expect_pose[line];
      KIND_POINT_A: return expect_point_a[line];
      default:      return expect_point_b[line];
    endcase
  endfunction

  function automatic logic [63:0] expect_data(int kind, int index, int beat);
    logic [64:0] line;
    line = expect_line(kind, 1 + 2 * (index * record_length(kind) + beat));
    return line[63:0];
  endfunction

  function automatic logic [63:0] expect_mask(int kind, int index, int beat);
    logic [64:0] line;
    line = expect_line(kind, 2 + 2 * (index * record_length(kind) + beat));
    return line[63:0];
  endfunction

  // Load and check the expect files
  task automatic load_expected();
    string dir;
    string path;
    logic [64:0] count_line;
    logic [64:0] last_line;
    int lines;
    dir = case_dir();
    for (int kind = 0; kind < 4; kind++) begin
      case (kind)
        KIND_FRAME:   path = {dir, "expect_frame.hex"};
        KIND_POSE:    path = {dir, "expect_pose.hex"};
        KIND_POINT_A: path = {dir, "expect_point_a.hex"};
        default:      path = {dir, "expect_point_b.hex"};
      endcase
      expected[kind] = 0;
      if (!file_exists(path)) begin
        fail(ERR_SETUP, {"cannot read ", path});
        continue;
      end
      case (kind)
        KIND_FRAME:   $readmemh(path, expect_frame);
        KIND_POSE:    $readmemh(path, expect_pose);
        KIND_POINT_A: $readmemh(path, expect_point_a);
        default:      $readmemh(path, expect_point_b);
      endcase
      count_line = expect_line(kind, 0);
      if (count_line[64]) begin
        fail(ERR_SETUP, {path, " has no count line"});
        continue;
      end
      if (count_line[63:0] > 64'(capacity(kind))) begin
        fail(ERR_SETUP, $sformatf("%s holds %0d records, more than the bench's %0d", path, count_line[63:0], capacity(kind)));
        continue;
      end
      expected[kind] = int'(count_line[31:0]);
      lines = 2 * expected[kind] * record_length(kind);
      if (lines > 0) begin
        last_line = expect_line(kind, lines);
        if (last_line[64]) begin
          fail(ERR_SETUP, $sformatf("%s ends before its %0d records", path, expected[kind]));
          expected[kind] = 0;
        end
      end
      $display("monitor: %0d %s records expected", expected[kind], kind_name(kind));
    end
  endtask

  initial begin
    errors = '0;
    done = 1'b0;
    for (int i = 0; i <= 8 * FRAME_MAX; i++) expect_frame[i] = {1'b1, 64'd0};
    for (int i = 0; i <= 6 * POSE_MAX; i++) expect_pose[i] = {1'b1, 64'd0};
    for (int i = 0; i <= 2 * POINT_MAX; i++) begin
      expect_point_a[i] = {1'b1, 64'd0};
      expect_point_b[i] = {1'b1, 64'd0};
    end
    for (int kind = 0; kind < 4; kind++) begin
      next_index[kind] = 0;
      received[kind] = 0;
      for (int j = 0; j < POINT_MAX; j++) seen[kind][j] = -1;
    end
    for (int k = 0; k < 2; k++) begin
      frames_started[k] = 0;
      frames_complete[k] = 0;
      first_tuser[k] = 0;
      last_tuser[k] = 0;
      in_frame[k] = 1'b0;
      frame_row[k] = 0;
      row_beats[k] = 0;
      tuser_cycle[k] = 0;
      last_accepted[k] = 0;
      frame_end_cycle[k] = -1;
      for (int s = 0; s < 4; s++) begin
        ring_frame[k][s] = -1;
        for (int r = 0; r < 512; r++) row_end[k][s][r] = -1;
      end
    end
    if (!$value$plusargs("latency_offset=%d", latency_offset)) latency_offset = 0;
    if (latency_offset != 0) $display("monitor: every window latency is read %0d cycles off (+latency_offset)", latency_offset);
    load_expected();
  end

  // Describe the fields that differ under the mask
  function automatic string field_diff(int hi, int lo, string name, logic [63:0] got, logic [63:0] want, logic [63:0] mask);
    logic [63:0] select;
    select = ((hi - lo == 63) ? ~64'd0 : ((64'd1 << (hi - lo + 1)) - 64'd1)) << lo;
    if ((((got ^ want) & mask) & select) == 64'd0) return "";
    return $sformatf(" %s got 0x%0h expected 0x%0h;", name, (got & select) >> lo, (want & select) >> lo);
  endfunction

  function automatic string describe(int kind, int beat, logic [63:0] got, logic [63:0] want, logic [63:0] mask);
    string text;
    text = "";
    if (kind == KIND_FRAME && beat == 0) begin
      text = {text, field_diff(63, 60, "kind", got, want, mask)};
      text = {text, field_diff(59, 44, "update", got, want, mask)};
      text = {text, field_diff(43, 32, "status", got, want, mask)};
      text = {text, field_diff(31, 16, "dropped records", got, want, mask)};
      text = {text, field_diff(15, 0, "dropped packets", got, want, mask)};
    end else if (kind == KIND_FRAME && beat == 1) begin
      text = {text, field_diff(63, 32, "gauge", got, want, mask)};
      text = {text, field_diff(31, 0, "cant", got, want, mask)};
    end else if (kind == KIND_FRAME && beat == 2) begin
      text = {text, field_diff(63, 48, "A vertical wear", got, want, mask)};
      text = {text, field_diff(47, 32, "A lateral wear", got, want, mask)};
      text = {text, field_diff(31, 16, "B vertical wear", got, want, mask)};
      text = {text, field_diff(15, 0, "B lateral wear", got, want, mask)};
    end else if (kind == KIND_FRAME) begin
      text = {text, field_diff(63, 58, "unlisted 63:58", got, want, mask)};
      text = {text, field_diff(57, 48, "A points", got, want, mask)};
      text = {text, field_diff(47, 42, "unlisted 47:42", got, want, mask)};
      text = {text, field_diff(41, 32, "B points", got, want, mask)};
      text = {text, field_diff(31, 26, "unlisted 31:26", got, want, mask)};
      text = {text, field_diff(25, 16, "A crown points", got, want, mask)};
      text = {text, field_diff(15, 10, "unlisted 15:10", got, want, mask)};
      text = {text, field_diff(9, 0, "B crown points", got, want, mask)};
    end else if (kind == KIND_POSE && beat == 0) begin
      text = {text, field_diff(63, 60, "kind", got, want, mask)};
      text = {text, field_diff(59, 44, "update", got, want, mask)};
      text = {text, field_diff(43, 32, "status", got, want, mask)};
      text = {text, field_diff(31, 16, "A window latency", got, want, mask)};
      text = {text, field_diff(15, 0, "B window latency", got, want, mask)};
    end else if (kind == KIND_POSE && beat == 1) begin
      text = {text, field_diff(63, 32, "x0", got, want, mask)};
      text = {text, field_diff(31, 0, "x1", got, want, mask)};
    end else if (kind == KIND_POSE) begin
      text = {text, field_diff(63, 32, "x2", got, want, mask)};
      text = {text, field_diff(31, 16, "A shift", got, want, mask)};
      text = {text, field_diff(15, 0, "B shift", got, want, mask)};
    end else begin
      text = {text, field_diff(63, 60, "kind", got, want, mask)};
      text = {text, field_diff(59, 59, "rail", got, want, mask)};
      text = {text, field_diff(58, 50, "row", got, want, mask)};
      text = {text, field_diff(49, 34, "column", got, want, mask)};
      text = {text, field_diff(33, 17, "write cycle", got, want, mask)};
      text = {text, field_diff(16, 16, "unlisted 16", got, want, mask)};
      text = {text, field_diff(15, 0, "frame", got, want, mask)};
    end
    return text;
  endfunction

  function automatic bit record_matches(int kind, int index);
    for (int b = 0; b < record_length(kind); b++)
      if (((beats[b] ^ expect_data(kind, index, b)) & expect_mask(kind, index, b)) != 64'd0) return 1'b0;
    return 1'b1;
  endfunction

  // Check the latency of a point record against the accepted beats
  task automatic check_point(int rail);
    int row;
    int frame;
    int slot;
    int write_cycle;
    int latency;
    row = int'(beats[0][58:50]);
    write_cycle = int'(beats[0][33:17]);
    frame = int'(beats[0][15:0]);
    slot = frame % 4;
    if (ring_frame[rail][slot] != frame) begin
      fail(ERR_ROW_LATENCY, $sformatf("point record of rail %s frame %0d row %0d names a frame that camera %s did not start since reset (%0d started)",
                                      rail != 0 ? "B" : "A", frame, row, rail != 0 ? "B" : "A", frames_started[rail]));
      return;
    end
    if (row_end[rail][slot][row] < 0) begin
      fail(ERR_ROW_LATENCY, $sformatf("point record of rail %s frame %0d row %0d arrived before the row ended",
                                      rail != 0 ? "B" : "A", frame, row));
      return;
    end
    latency = write_cycle - row_end[rail][slot][row];
    if (latency > row_latency_max) row_latency_max = latency;
    if (latency < 1 || latency > ROW_LATENCY_MAX)
      fail(ERR_ROW_LATENCY, $sformatf("rail %s frame %0d row %0d written at cycle %0d, row ended at cycle %0d: latency %0d is outside 1 to %0d",
                                      rail != 0 ? "B" : "A", frame, row, write_cycle, row_end[rail][slot][row], latency, ROW_LATENCY_MAX));
  endtask

  // Check the window latencies of a pose record
  task automatic check_pose();
    logic [11:0] status;
    int latency;
    longint elapsed;
    longint written;
    longint last_written;
    int last_rail;
    bit exact;
    status = beats[0][43:32];
    last_written = -1;
    last_rail = 0;
    exact = !backpressure && quiet_before > QUIET_CYCLES;
    for (int k = 0; k < 2; k++) begin
      latency = (k == 0) ? int'(beats[0][31:16]) : int'(beats[0][15:0]);
      if (!status[3+k]) begin
        if (latency != 32'hFFFF)
          fail(ERR_WINDOW_LATENCY, $sformatf("update %0d: rail %s is absent but its window latency is 0x%04h, not 0xFFFF",
                                             beats[0][59:44], k != 0 ? "B" : "A", latency));
        continue;
      end
      latency += latency_offset;
      if (latency > window_latency_max) window_latency_max = latency;
      if (latency < 1 || latency > WINDOW_LATENCY_MAX) begin
        fail(ERR_WINDOW_LATENCY, $sformatf("update %0d: rail %s window latency %0d is outside 1 to %0d",
                                           beats[0][59:44], k != 0 ? "B" : "A", latency, WINDOW_LATENCY_MAX));
        continue;
      end
      if (frame_end_cycle[k] < 0) begin
        fail(ERR_WINDOW_LATENCY, $sformatf("update %0d: rail %s is present but camera %s has completed no frame since reset",
                                           beats[0][59:44], k != 0 ? "B" : "A", k != 0 ? "B" : "A"));
        continue;
      end
      // Compare with the time from the rail's last frame end to the record
      elapsed = record_cycle - frame_end_cycle[k];
      if (elapsed < longint'(latency))
        fail(ERR_WINDOW_LATENCY, $sformatf("update %0d: rail %s pose record came %0d cycles after the frame end, before its window latency of %0d",
                                           beats[0][59:44], k != 0 ? "B" : "A", elapsed, latency));
      else if (!backpressure && elapsed > longint'(latency) + longint'(POSE_RECORD_SLACK))
        fail(ERR_WINDOW_LATENCY, $sformatf("update %0d: rail %s pose record came %0d cycles after the frame end, more than %0d after its window latency of %0d",
                                           beats[0][59:44], k != 0 ? "B" : "A", elapsed, POSE_RECORD_SLACK, latency));

      // Time the record from the row-0 window, unless the rail's next frame has begun
      if (tuser_cycle[k] > frame_end_cycle[k]) begin
        exact = 1'b0;
        continue;
      end
      written = frame_end_cycle[k] + longint'(latency);
      if (record_cycle < written + longint'(POSE_RECORD_DELAY))
        fail(ERR_WINDOW_LATENCY, $sformatf("update %0d: rail %s row-0 window written at cycle %0d by its latency of %0d, but the pose record came at cycle %0d, sooner than %0d cycles after it",
                                           beats[0][59:44], k != 0 ? "B" : "A", written, latency, record_cycle, POSE_RECORD_DELAY));
      if (written > last_written) begin
        last_written = written;
        last_rail = k;
      end
    end

    // On a quiet port the record follows the last rail's windows exactly
    if (last_written >= 0 && exact)
      $display("monitor: cycle %0d: pose record %0d cycles after the row-0 window of rail %s", record_cycle,
               record_cycle - last_written, last_rail != 0 ? "B" : "A");
    else if (last_written >= 0)
      $display("monitor: cycle %0d: pose record %0d cycles after the row-0 window of rail %s, not timed exactly",
               record_cycle, record_cycle - last_written, last_rail != 0 ? "B" : "A");
    if (exact && last_written >= 0 && record_cycle != last_written + longint'(POSE_RECORD_DELAY))
      fail(ERR_WINDOW_LATENCY, $sformatf("update %0d: rail %s row-0 window written last, at cycle %0d, but the pose record came at cycle %0d, not %0d cycles after it",
                                         beats[0][59:44], last_rail != 0 ? "B" : "A", last_written, record_cycle, POSE_RECORD_DELAY));
  endtask

  // Match a complete record against its kind's expected sequence
  task automatic check_record();
    int kind;
    int found;
    int limit;
    string text;
    case (beats[0][63:60])
      4'd1: kind = KIND_FRAME;
      4'd2: kind = KIND_POSE;
      4'd3: kind = beats[0][59] ? KIND_POINT_B : KIND_POINT_A;
      default: begin
        fail(ERR_FORMAT, $sformatf("record of %0d beats has kind %0d", beat_count, beats[0][63:60]));
        return;
      end
    endcase
    if (beat_count != record_length(kind)) begin
      fail(ERR_FORMAT, $sformatf("%s record has %0d beats, not %0d", kind_name(kind), beat_count, record_length(kind)));
      return;
    end

    if (kind == KIND_POINT_A || kind == KIND_POINT_B) check_point((kind == KIND_POINT_B) ? 1 : 0);
    if (kind == KIND_POSE) check_pose();
    if (kind == KIND_FRAME) begin
      dropped_all += longint'(beats[0][31:16]);
      dropped_post += longint'(beats[0][31:16]);
      profile_records++;
      $display("monitor: cycle %0d: frame record, update %0d, status 0x%03h, gauge 0x%08h, cant 0x%08h, %0d records dropped",
               record_cycle, beats[0][59:44], beats[0][43:32], beats[1][63:32], beats[1][31:0], beats[0][31:16]);
    end
    if (kind == KIND_POSE)
      $display("monitor: cycle %0d: pose record, update %0d, status 0x%03h, window latency A %0d B %0d",
               record_cycle, beats[0][59:44], beats[0][43:32], beats[0][31:16], beats[0][15:0]);

    if (next_index[kind] >= expected[kind]) begin
      fail(ERR_EXTRA, $sformatf("%s record beyond the %0d expected: %016h", kind_name(kind), expected[kind], beats[0]));
      return;
    end

    found = -1;
    limit = next_index[kind] + SEARCH_AHEAD;
    if (limit > expected[kind]) limit = expected[kind];
    for (int j = next_index[kind]; j < limit; j++)
      if (record_matches(kind, j)) begin
        found = j;
        break;
      end

    if (found < 0) begin
      text = $sformatf("%s record %0d differs:", kind_name(kind), next_index[kind]);
      for (int b = 0; b < record_length(kind); b++)
        text = {text, describe(kind, b, beats[b], expect_data(kind, next_index[kind], b), expect_mask(kind, next_index[kind], b))};
      fail(ERR_RECORD, text);
      for (int b = 0; b < record_length(kind); b++)
        if (errors[ERR_RECORD] <= ERROR_PRINT_LIMIT)
          $display("  beat %0d got %016h expected %016h mask %016h", b, beats[b],
                   expect_data(kind, next_index[kind], b), expect_mask(kind, next_index[kind], b));
      found = next_index[kind];
    end else if (found > next_index[kind] && !backpressure) begin
      fail(ERR_MISSING, $sformatf("%s records %0d to %0d did not arrive before record %0d",
                                  kind_name(kind), next_index[kind], found - 1, found));
    end
    seen[kind][found] = record_cycle;
    received[kind]++;
    next_index[kind] = found + 1;
  endtask

  // Camera beats, stalls and the reset response of the core outputs
  always @(posedge clk_core) begin
    bit out_of_reset;
    bit stalled;
    int slot;

    // Count the core as out of reset once its two-stage reset synchronizer and the tready register have released
    out_of_reset = rst_core_n && core_high_edges >= 3;
    stalled = 1'b0;
    if (cycle >= 0 && !rst_core_n) begin
      last_reset_cycle = cycle;
      dropped_post = 0;
      if (cam_tready !== 2'b00) fail(ERR_RESET, $sformatf("cam_tready is %b while rst_core_n is low", cam_tready));
      if (meas_tvalid !== 1'b0) fail(ERR_RESET, "meas_tvalid is high while rst_core_n is low");
    end

    for (int k = 0; k < 2; k++) begin
      if (cycle >= 0 && out_of_reset && cam_tready[k] !== 1'b1) begin
        if (cam_tvalid[k]) begin
          stalled = 1'b1;
          fail(ERR_CAMERA, $sformatf("cam_%s_tready is low out of reset, so a beat is lost", k != 0 ? "b" : "a"));
        end else
          fail(ERR_CAMERA, $sformatf("cam_%s_tready is low out of reset", k != 0 ? "b" : "a"));
      end

      if (!rst_core_n) begin
        frames_started[k] = 0;
        frames_complete[k] = 0;
        in_frame[k] = 1'b0;
        frame_end_cycle[k] = -1;
        for (int s = 0; s < 4; s++) ring_frame[k][s] = -1;
      end else if (cam_tvalid[k] && cam_tready[k] === 1'b1) begin
        if (cam_tuser[k]) begin
          // Take the last beat of a row cut by tuser as its end
          if (in_frame[k] && row_beats[k] > 0) row_end[k][(frames_started[k] - 1) % 4][frame_row[k]] = int'(last_accepted[k]);
          slot = frames_started[k] % 4;
          ring_frame[k][slot] = frames_started[k] % 65536;
          for (int r = 0; r < 512; r++) row_end[k][slot][r] = -1;
          frames_started[k]++;
          in_frame[k] = 1'b1;
          tuser_cycle[k] = cycle;
          if (frames_started[k] == 1) first_tuser[k] = cycle;
          last_tuser[k] = cycle;
          frame_row[k] = 0;
          row_beats[k] = 0;
        end
        if (in_frame[k]) begin
          slot = (frames_started[k] - 1) % 4;
          row_beats[k]++;
          last_accepted[k] = cycle - tuser_cycle[k];
          if (cam_tlast[k] || row_beats[k] == 64) begin
            row_end[k][slot][frame_row[k]] = int'(last_accepted[k]);
            frame_row[k]++;
            row_beats[k] = 0;
            if (frame_row[k] == 512) begin
              in_frame[k] = 1'b0;
              frame_end_cycle[k] = cycle;
              frames_complete[k]++;
            end
          end
        end
      end
    end
    if (stalled) stall_cycles++;
    core_high_edges = rst_core_n ? core_high_edges + 1 : 0;
  end

  // Collect measurement records by tlast
  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      if (beat_count > 0 && cycle >= 0) begin
        cut_records++;
        $display("monitor: cycle %0d: core reset cut a record after %0d beats (kind %0d)", cycle, beat_count, beats[0][63:60]);
      end
      beat_count = 0;
      record_first = 1'b1;
      profile_records = 0;
    end else if (!run_end && cycle >= 0 && meas_tvalid && meas_tready) begin
      if (beat_count == 0) begin
        record_cycle = cycle;
        quiet_before = (last_beat_cycle < 0) ? record_cycle + 1 : record_cycle - last_beat_cycle - 1;
      end
      last_beat_cycle = cycle;
      if (beat_count < 8) beats[beat_count] = meas_tdata;
      beat_count++;
      if (beat_count == 5 && !meas_tlast)
        fail(ERR_FORMAT, $sformatf("record of kind %0d has no tlast after 4 beats", beats[0][63:60]));
      if (meas_tlast) begin
        check_record();
        beat_count = 0;
      end
      record_first = meas_tlast;
    end
  end

  // Stream rules of the measurement port
  meas_hold: assert property (@(posedge clk_core) disable iff (!rst_core_n || cycle < 0)
    meas_tvalid && !meas_tready |=> meas_tvalid && $stable(meas_tdata) && $stable(meas_tlast))
  else fail(ERR_PROTOCOL, "meas_tvalid fell, or meas_tdata or meas_tlast changed, while meas_tready was low");

  meas_kind: assert property (@(posedge clk_core) disable iff (!rst_core_n || cycle < 0)
    meas_tvalid && record_first |-> meas_tdata[63:60] inside {4'd1, 4'd2, 4'd3})
  else fail(ERR_PROTOCOL, $sformatf("first beat of a record has kind %0d", meas_tdata[63:60]));

  // Reset response of host_tready
  always @(posedge clk_fabric) begin
    if (cycle >= 0) begin
      if (!rst_fabric_n && host_tready !== 1'b0)
        fail(ERR_RESET, "host_tready is high while rst_fabric_n is low");
      // Allow two fabric edges for the core reset to reach the fabric side
      if (!rst_core_n && core_low_fabric_edges >= 2 && host_tready !== 1'b0)
        fail(ERR_RESET, "host_tready is high two fabric cycles into a core reset");
    end
    core_low_fabric_edges = rst_core_n ? 0 : core_low_fabric_edges + 1;
  end

  // Note the last cycle of backpressure
  always @(posedge clk_core) begin
    if (cycle >= 0 && meas_tready !== 1'b1) ready_low_last = cycle;
  end

  // Account for records that backpressure dropped
  task automatic check_drops();
    longint missing;
    longint missing_counted;
    int first_post;
    int anchor;
    int last_frame;
    int previous_frame;
    longint limit;
    bit settled;

    missing = 0;
    for (int kind = 0; kind < 4; kind++)
      for (int j = 0; j < expected[kind]; j++)
        if (seen[kind][j] < 0) missing++;

    // Frame records after the last reset that anchor the count
    first_post = -1;
    last_frame = -1;
    previous_frame = -1;
    for (int j = 0; j < expected[KIND_FRAME]; j++)
      if (seen[KIND_FRAME][j] > last_reset_cycle) begin
        if (first_post < 0) first_post = j;
        previous_frame = last_frame;
        last_frame = j;
      end
    // Without a core reset in the run, every record dropped before the last frame record counts
    if (last_reset_cycle < 0) first_post = -1;
    missing_counted = 0;
    for (int j = first_post + 1; j < last_frame; j++)
      if (seen[KIND_FRAME][j] < 0) missing_counted++;

    // A record that left before the previous frame record was made before the last one
    if (previous_frame >= 0) begin
      limit = seen[KIND_FRAME][previous_frame];
      for (int kind = 1; kind < 4; kind++) begin
        first_post = -1;
        anchor = -1;
        for (int j = 0; j < expected[kind]; j++)
          if (seen[kind][j] > last_reset_cycle && seen[kind][j] < limit) begin
            if (first_post < 0) first_post = j;
            anchor = j;
          end
        if (last_reset_cycle < 0) first_post = -1;
        for (int j = first_post + 1; j < anchor; j++)
          if (seen[kind][j] < 0) missing_counted++;
      end
    end

    // A frame record that arrives after the formatter has drained counts every drop before it
    settled = 1'b0;
    for (int j = 0; j < expected[KIND_FRAME]; j++)
      if (seen[KIND_FRAME][j] > ready_low_last + DRAIN_CYCLES) settled = 1'b1;
    settled = settled && (last_reset_cycle < 0);

    $display("monitor: %0d records missing, %0d of them before the last frame record; frame records report %0d dropped, %0d since the last core reset",
             missing, missing_counted, dropped_all, dropped_post);
    if (settled && dropped_all != missing)
      fail(ERR_DROPS, $sformatf("a frame record arrived more than %0d cycles after meas_tready was last low, so the frame records must report all %0d missing records, not %0d",
                                DRAIN_CYCLES, missing, dropped_all));
    if (dropped_all > missing)
      fail(ERR_DROPS, $sformatf("frame records report %0d dropped records, but only %0d expected records are missing", dropped_all, missing));
    if (missing_counted > dropped_post)
      fail(ERR_DROPS, $sformatf("%0d records are missing before the last frame record, but it and those before it report only %0d dropped",
                                missing_counted, dropped_post));
  endtask

  // Print a figure with its value
  task automatic figure(string name, longint value);
    $display("FIGURE %s %0d", name, value);
  endtask

  // End-of-run checks and figures
  always @(posedge clk_core) begin
    int rail;
    int frames;
    longint span;
    if (run_end && !done) begin
      for (int kind = 0; kind < 4; kind++) begin
        $display("monitor: %s records: %0d received of %0d expected", kind_name(kind), received[kind], expected[kind]);
        if (!backpressure && next_index[kind] < expected[kind])
          fail(ERR_MISSING, $sformatf("%0d %s records did not arrive, from record %0d on",
                                      expected[kind] - next_index[kind], kind_name(kind), next_index[kind]));
      end
      if (backpressure) check_drops();
      if (cut_records > 0) $display("monitor: %0d records cut by a core reset", cut_records);

      // cam_stall_cycles: rising edges out of reset at which either camera had tvalid high and tready low
      figure("cam_stall_cycles", stall_cycles);

      // profiles_per_s: frame records received since the last core reset, per frame completed by
      // the busier camera, times that camera's frame rate (mean tuser spacing at this clock period),
      // rounded down. The records themselves are not timed, because the second pass before each
      // varies in length. Backpressure drops records, so those runs give no rate.
      rail = (frames_complete[1] > frames_complete[0]) ? 1 : 0;
      frames = frames_complete[rail];
      span = (last_tuser[rail] - first_tuser[rail]) * period_ps;
      if (!backpressure && profile_records > 0 && frames > 0 && frames_started[rail] >= 2 && span > 0) begin
        $display("monitor: %0d frame records for %0d frames of camera %s, frames every %0d cycles",
                 profile_records, frames, rail != 0 ? "B" : "A", (last_tuser[rail] - first_tuser[rail]) / (longint'(frames_started[rail]) - 1));
        figure("profiles_per_s", (64'd1_000_000_000_000 * longint'(profile_records) * (longint'(frames_started[rail]) - 1)) / (longint'(frames) * span));
      end else if (workload) begin
        fail(ERR_SETUP, "no frame record or fewer than two frames, so the profile rate cannot be measured");
        figure("profiles_per_s", 0);
      end

      // row_latency_cycles: largest write cycle of a point record less its row's last-beat cycle
      if (row_latency_max >= 0) figure("row_latency_cycles", longint'(row_latency_max));
      else if (workload) begin
        fail(ERR_SETUP, "no point record, so the row latency cannot be measured");
        figure("row_latency_cycles", 0);
      end

      // window_latency_cycles: largest window latency of a present rail in a pose record
      if (window_latency_max >= 0) figure("window_latency_cycles", longint'(window_latency_max));
      else if (workload) begin
        fail(ERR_SETUP, "no pose record with a present rail, so the window latency cannot be measured");
        figure("window_latency_cycles", 0);
      end
      done <= 1'b1;
    end
  end

endmodule
