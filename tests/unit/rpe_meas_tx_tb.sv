// Measurement formatter unit testbench
`timescale 1ns/1ps

module rpe_meas_tx_tb;

  localparam logic [63:0] FRAME_BEAT0_BITS = 64'h0FFF_F7FF_0000_0000;
  localparam logic [63:0] FRAME_BEAT3_BITS = 64'h03FF_03FF_03FF_03FF;
  localparam logic [63:0] POSE_BEAT0_BITS  = 64'h0FFF_F41F_FFFF_FFFF;
  localparam logic [63:0] POINT_BITS       = 64'h0FFF_FFFF_FFFE_FFFF;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         frame_record_valid = 1'b0;
  logic [255:0] frame_record_data = '0;
  logic         pose_record_valid = 1'b0;
  logic [191:0] pose_record_data = '0;
  logic         point_record_valid_a = 1'b0;
  logic [63:0]  point_record_data_a = '0;
  logic         point_record_valid_b = 1'b0;
  logic [63:0]  point_record_data_b = '0;
  logic [15:0]  dropped_packets = 16'h1234;
  logic [63:0]  meas_tdata;
  logic         meas_tvalid;
  logic         meas_tlast;
  logic         meas_tready = 1'b1;

  int           errors = 0;
  int           sequence_sent [4];
  int           sequence_seen [4];
  int           received [4];
  int           inserted_sum = 0;
  int           beat = 0;
  int           kind = 0;
  int           record_sequence = 0;
  int           kinds_out [$];
  int           last_inserted = 0;
  int           ready_percent = 100;
  int           cycle = 0;
  int           dump_file = 0;
  string        dump_name;

  always #4.237 clk = ~clk;

  rpe_meas_tx u_meas (.*, .scan_en(1'b0));

  // Record content is a hash of kind, sequence number and beat
  function automatic logic [63:0] raw_beat(input int record_kind, input int number, input int index);
    logic [63:0] value;
    value = {32'(number) * 32'h9E37_79B1 ^ 32'(record_kind * 77 + index), 32'(index * 1000003 + number) ^ 32'hA5A5_1F2E};
    value = value ^ (value << 13) ^ {32'(record_kind), 32'(index)};
    if (index == 0) begin
      value[59:44] = 16'(number);
    end
    return value;
  endfunction

  function automatic int record_length(input int record_kind);
    case (record_kind)
      1:       return 4;
      2:       return 3;
      default: return 1;
    endcase
  endfunction

  // The beat the formatter should send, less the counts of a frame record
  function automatic logic [63:0] expected_beat(input int record_kind, input int number, input int index);
    logic [63:0] value;
    value = raw_beat(record_kind, number, index);
    case (record_kind)
      1: begin
        if (index == 0) value = (value & FRAME_BEAT0_BITS) | {4'd1, 60'd0};
        if (index == 3) value = value & FRAME_BEAT3_BITS;
      end
      2: begin
        if (index == 0) value = (value & POSE_BEAT0_BITS) | {4'd2, 60'd0};
      end
      default: begin
        value = (value & POINT_BITS) | {4'd3, 60'd0};
      end
    endcase
    return value;
  endfunction

  // Issue a record of a kind (1 frame, 2 pose, 3 point A, 4 point B) in the next cycle
  task automatic issue(input int record_kind);
    int number;
    sequence_sent[record_kind - 1]++;
    number = sequence_sent[record_kind - 1];
    case (record_kind)
      1: begin
        frame_record_valid = 1'b1;
        for (int i = 0; i < 4; i++) frame_record_data[64*i +: 64] = raw_beat(1, number, i);
      end
      2: begin
        pose_record_valid = 1'b1;
        for (int i = 0; i < 3; i++) pose_record_data[64*i +: 64] = raw_beat(2, number, i);
      end
      3: begin
        point_record_valid_a = 1'b1;
        point_record_data_a  = raw_beat(3, number, 0);
      end
      default: begin
        point_record_valid_b = 1'b1;
        point_record_data_b  = raw_beat(4, number, 0);
      end
    endcase
  endtask

  task automatic end_issue;
    frame_record_valid   = 1'b0;
    pose_record_valid    = 1'b0;
    point_record_valid_a = 1'b0;
    point_record_valid_b = 1'b0;
    frame_record_data    = {4{$urandom, $urandom}};
    point_record_data_a  = {$urandom, $urandom};
  endtask

  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic check(input logic condition, input string what);
    if (!condition) begin
      $display("ERROR %s", what);
      errors++;
    end
  endtask

  // Follow the stream record by record
  always @(posedge clk) begin
    if (rst_n && meas_tvalid && meas_tready) begin
      logic [63:0] expected;
      if (beat == 0) begin
        case (meas_tdata[63:60])
          4'd1: kind = 1;
          4'd2: kind = 2;
          4'd3: kind = meas_tdata[59:44] <= 16'(sequence_sent[2]) && (meas_tdata == expected_beat(3, int'(meas_tdata[59:44]), 0)) ? 3 : 4;
          default: begin
            $display("ERROR beat 0 has kind %0d", meas_tdata[63:60]);
            errors++;
            kind = 3;
          end
        endcase
        record_sequence = int'(meas_tdata[59:44]);
        if (record_sequence <= sequence_seen[kind - 1]) begin
          $display("ERROR kind %0d record %0d after %0d", kind, record_sequence, sequence_seen[kind - 1]);
          errors++;
        end
        sequence_seen[kind - 1] = record_sequence;
        received[kind - 1]++;
        kinds_out.push_back(kind);
      end
      expected = expected_beat(kind, record_sequence, beat);
      if ((kind == 1) && (beat == 0)) begin
        last_inserted = int'(meas_tdata[31:16]);
        inserted_sum += last_inserted;
        expected[15:0]  = dropped_packets;
        expected[31:16] = meas_tdata[31:16];
      end
      if (meas_tdata != expected) begin
        $display("ERROR kind %0d record %0d beat %0d: %h, expected %h", kind, record_sequence, beat, meas_tdata, expected);
        errors++;
      end
      if (meas_tlast != (beat == record_length(kind) - 1)) begin
        $display("ERROR kind %0d record %0d beat %0d: tlast %0d", kind, record_sequence, beat, meas_tlast);
        errors++;
      end
      if (meas_tlast && (dump_file != 0)) begin
        $fdisplay(dump_file, "sent %0d %0d %0d %0d", cycle, kind, record_sequence, (kind == 1) ? last_inserted : 0);
      end
      beat = meas_tlast ? 0 : beat + 1;
    end
  end

  // Log the records, meas_tready and the resets for the model check, one line an event
  always @(posedge clk) begin
    if (dump_file != 0) begin
      if (!rst_n) begin
        $fdisplay(dump_file, "reset %0d", cycle);
      end else begin
        if (frame_record_valid)   $fdisplay(dump_file, "record %0d 1 %0d", cycle, frame_record_data[59:44]);
        if (pose_record_valid)    $fdisplay(dump_file, "record %0d 2 %0d", cycle, pose_record_data[59:44]);
        if (point_record_valid_a) $fdisplay(dump_file, "record %0d 3 %0d", cycle, point_record_data_a[59:44]);
        if (point_record_valid_b) $fdisplay(dump_file, "record %0d 4 %0d", cycle, point_record_data_b[59:44]);
        if (!meas_tready)         $fdisplay(dump_file, "stop %0d", cycle);
      end
    end
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    if (ready_percent < 100) begin
      meas_tready <= ($urandom_range(99) < ready_percent);
    end
  end

  function automatic int missing_records;
    int total = 0;
    for (int k = 0; k < 4; k++) total += sequence_sent[k] - received[k];
    return total;
  endfunction

  initial begin
    int missing_before;
    int dropped_before;
    $display("rpe_meas_tx_tb: start");
    if ($value$plusargs("dump=%s", dump_name)) begin
      dump_file = $fopen(dump_name, "w");
      $display("  logging records and meas_tready to %s", dump_name);
    end
    cycles(3);
    rst_n = 1'b1;
    cycles(2);

    // One cycle from a record to meas_tvalid
    $display("  latency");
    issue(3);
    @(posedge clk);
    #0.1;
    check(meas_tvalid && meas_tlast && (meas_tdata[63:60] == 4'd3), "point record not on the port one cycle later");
    cycles(1);
    end_issue();
    issue(1);
    @(posedge clk);
    #0.1;
    check(meas_tvalid && (meas_tdata[63:60] == 4'd1) && (meas_tdata[31:16] == 0), "frame record not on the port one cycle later");
    cycles(1);
    end_issue();
    cycles(10);

    // Queue eight beats, then one record of each kind, then one too many
    $display("  priorities and drops");
    meas_tready = 1'b0;
    for (int i = 0; i < 8; i++) begin
      issue(4);
      cycles(1);
      end_issue();
    end
    issue(1);
    issue(2);
    issue(3);
    issue(4);
    cycles(1);
    end_issue();
    issue(3);
    cycles(1);
    end_issue();
    cycles(3);
    check(u_meas.dropped_records == 16'd1, "drop counted");
    kinds_out.delete();
    meas_tready = 1'b1;
    cycles(40);
    // As beats leave one at a time, each waiting record moves when its beats fit
    check(kinds_out.size() == 12, $sformatf("%0d records after the queue drained", kinds_out.size()));
    if (kinds_out.size() == 12) begin
      for (int i = 0; i < 8; i++) check(kinds_out[i] == 4, "queued point B records first");
      check((kinds_out[8] == 3) && (kinds_out[9] == 4) && (kinds_out[10] == 2) && (kinds_out[11] == 1),
            $sformatf("order by fit %0d %0d %0d %0d", kinds_out[8], kinds_out[9], kinds_out[10], kinds_out[11]));
    end
    check(last_inserted == 1, $sformatf("frame record carries %0d dropped records", last_inserted));
    check(u_meas.dropped_records == 16'd0, "count cleared when the frame record was queued");

    // With room for all, one record of each kind leaves in priority order
    kinds_out.delete();
    issue(4);
    issue(3);
    issue(2);
    issue(1);
    cycles(1);
    end_issue();
    cycles(20);
    check(kinds_out.size() == 4, "four records");
    if (kinds_out.size() == 4) begin
      check((kinds_out[0] == 1) && (kinds_out[1] == 2) && (kinds_out[2] == 3) && (kinds_out[3] == 4),
            $sformatf("priority order %0d %0d %0d %0d", kinds_out[0], kinds_out[1], kinds_out[2], kinds_out[3]));
    end

    // A drop in the cycle a frame record moves is counted in that record
    meas_tready = 1'b0;
    issue(2);
    issue(3);
    cycles(1);
    end_issue();
    cycles(2);
    issue(1);
    issue(3);
    cycles(1);
    end_issue();
    meas_tready = 1'b1;
    cycles(30);
    check(last_inserted == 1, $sformatf("frame record carries %0d drops of its own cycle", last_inserted));

    // The room counts only registered state, so a waiting record moves in the cycle after
    // the first beat leaves a full FIFO, and a record of its kind arriving then is dropped
    $display("  room without the leaving beat");
    cycles(20);
    missing_before = missing_records();
    dropped_before = int'(u_meas.dropped_records);
    meas_tready = 1'b0;
    for (int i = 0; i < 8; i++) begin
      issue(4);
      cycles(1);
      end_issue();
    end
    issue(3);
    cycles(1);
    end_issue();
    cycles(2);
    check(u_meas.slot_full[2], "point A record not waiting behind a full FIFO");
    meas_tready = 1'b1;
    cycles(1);
    check(u_meas.slot_full[2], "point A record moved in the cycle of the first pop");
    issue(3);
    cycles(1);
    end_issue();
    check(!u_meas.slot_full[2], "point A record did not move in the cycle after the first pop");
    check(int'(u_meas.dropped_records) == dropped_before + 1, "point A record in the cycle of the move not dropped");
    issue(3);
    cycles(1);
    end_issue();
    cycles(20);
    check(missing_records() == missing_before + 1, "point A record after the move dropped");
    issue(1);
    cycles(1);
    end_issue();
    cycles(10);
    check(last_inserted == dropped_before + 1, $sformatf("frame record after the room check carries %0d drops", last_inserted));

    // Row-rate point records with frame and pose records between them lose nothing
    $display("  row-rate traffic");
    missing_before = missing_records();
    for (int i = 0; i < 6000; i++) begin
      if ((i % 64) == 5) issue(3);
      if ((i % 64) == 9 + (i / 640)) issue(4);
      if ((i % 1500) == 9 + (i / 640)) issue(1);
      if ((i % 1500) == 10 + (i / 640)) issue(2);
      cycles(1);
      end_issue();
    end
    cycles(20);
    check(missing_records() == missing_before, "records dropped at row rate without backpressure");

    // Random traffic and backpressure
    $display("  random traffic");
    for (int phase = 0; phase < 4; phase++) begin
      ready_percent = (phase == 0) ? 100 : 100 - 25 * phase;
      for (int i = 0; i < 3000; i++) begin
        if ($urandom_range(99) < 3) issue(1);
        if ($urandom_range(99) < 5) issue(2);
        if ($urandom_range(99) < 20) issue(3);
        if ($urandom_range(99) < 20) issue(4);
        cycles(1);
        end_issue();
      end
      ready_percent = 100;
      meas_tready   = 1'b1;
      cycles(40);
      $display("  phase %0d: %0d records missing, %0d counted", phase, missing_records(),
               inserted_sum + int'(u_meas.dropped_records));
      check(missing_records() == inserted_sum + int'(u_meas.dropped_records), "dropped records miscounted");
    end

    // Reset in the middle of a frame record
    $display("  reset mid-record");
    issue(1);
    cycles(1);
    end_issue();
    cycles(1);
    #1;
    rst_n = 1'b0;
    #0.1;
    check(!meas_tvalid, "meas_tvalid did not fall at once");
    beat = 0;
    for (int k = 0; k < 4; k++) begin
      sequence_sent[k] = 0;
      sequence_seen[k] = 0;
      received[k]      = 0;
    end
    inserted_sum = 0;
    cycles(2);
    rst_n = 1'b1;
    issue(2);
    issue(3);
    cycles(1);
    end_issue();
    cycles(10);
    check((received[1] == 1) && (received[2] == 1), "records after the reset");

    if (dump_file != 0) begin
      $fdisplay(dump_file, "end %0d", cycle);
      $fclose(dump_file);
    end
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed (%0d errors)", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #2ms;
    $display("ERROR watchdog");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
