// Host packet decoder unit testbench
`timescale 1ns/1ps

module rpe_config_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        host_rst_n = 1'b0;

  logic        fifo_valid;
  logic [32:0] fifo_data;
  logic        fifo_read;

  logic        ev_frame_start_a = 1'b0;
  logic        ev_in_frame_a = 1'b0;
  logic        ev_beat_a = 1'b0;
  logic        pass_busy_a = 1'b0;
  logic        ev_frame_start_b = 1'b0;
  logic        ev_in_frame_b = 1'b0;
  logic        ev_beat_b = 1'b0;
  logic        pass_busy_b = 1'b0;

  logic        enable_a, trace_a, enable_b, trace_b;
  logic [7:0]  threshold_a, gate_a, threshold_b, gate_b;
  logic [15:0] y0_a, dy_a, z0_a, dz_a, origin_a, outlier_gate_a, columns_per_mm_a;
  logic [15:0] crown_low_a, crown_high_a, gauge_band_a, gauge_design_a;
  logic [15:0] y0_b, dy_b, z0_b, dz_b, origin_b, outlier_gate_b, columns_per_mm_b;
  logic [15:0] crown_low_b, crown_high_b, gauge_band_b, gauge_design_b;
  logic [3:0]  pitch_shift_a, pitch_shift_b, previous_pitch_shift_a, previous_pitch_shift_b;
  logic [15:0] previous_y0_a, previous_dy_a, previous_z0_a, previous_dz_a, previous_origin_a;
  logic [15:0] previous_outlier_gate_a, previous_crown_low_a, previous_crown_high_a;
  logic [15:0] previous_gauge_band_a;
  logic [15:0] previous_y0_b, previous_dy_b, previous_z0_b, previous_dz_b, previous_origin_b;
  logic [15:0] previous_outlier_gate_b, previous_crown_low_b, previous_crown_high_b;
  logic [15:0] previous_gauge_band_b;
  logic [9:0]  minimum_points;
  logic [7:0]  open_count;
  logic [31:0] minimum_pivot, measurement_noise, offset_noise, rate_noise, gauge_base;
  logic [31:0] rate_change_0, rate_change_1, rate_change_2, vertical_reference;
  logic        load_write_a, load_write_b;
  logic [8:0]  load_index;
  logic [31:0] load_data;
  logic [15:0] dropped_packets;

  logic [32:0] queue [$];
  logic        feed_on = 1'b1;
  logic        take_seen;
  int          errors = 0;
  int          load_writes_a = 0;
  int          load_writes_b = 0;
  int          load_errors = 0;
  logic [31:0] load_seed = 32'h0;

  always #4.237 clk = ~clk;

  rpe_config u_config (.*, .scan_en(1'b0));

  // Offer the queue head; pop after a read, between edges
  assign fifo_valid = feed_on && (queue.size() != 0);
  assign fifo_data  = (queue.size() != 0) ? queue[0] : 33'd0;

  always @(posedge clk) begin
    take_seen <= fifo_valid && fifo_read;
  end

  always @(negedge clk) begin
    if (take_seen) begin
      void'(queue.pop_front());
    end
  end

  // Check every profile write against the load pattern
  always @(posedge clk) begin
    if (load_write_a) begin
      load_writes_a++;
    end
    if (load_write_b) begin
      load_writes_b++;
    end
    if ((load_write_a || load_write_b) && (load_data != (load_seed ^ {23'd0, load_index}))) begin
      load_errors++;
    end
  end

  task automatic check(input logic condition, input string what);
    if (!condition) begin
      $display("ERROR %s", what);
      errors++;
    end
  endtask

  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic drain;
    int guard = 0;
    while ((queue.size() != 0) && (guard < 100000)) begin
      @(negedge clk);
      guard++;
    end
    cycles(2);
  endtask

  task automatic push(input logic last, input logic [31:0] word);
    queue.push_back({last, word});
  endtask

  // A packet cut after its tlast on payload word last_at (-1: no tlast)
  task automatic packet(input logic [7:0] kind, input logic [15:0] length, input logic [31:0] payload [],
                        input int last_at);
    push(1'b0, {kind, 8'd0, length});
    foreach (payload[i]) begin
      push(i == last_at, payload[i]);
      if (i == last_at) break;
    end
  endtask

  function automatic logic [31:0] rail_word(input int index, input logic [7:0] base, input logic enable);
    case (index)
      0:       return {8'd0, base + 8'd1, base + 8'd2, 6'd0, 1'b1, enable};
      3:       return {12'd0, 4'hF, base, 8'h33};
      default: return {base, 8'(index), base + 8'h40, 8'(index)};
    endcase
  endfunction

  task automatic rail_packet(input logic rail, input logic [7:0] base, input logic enable, input int last_at);
    logic [31:0] payload [] = new[7];
    foreach (payload[i]) begin
      payload[i] = rail_word(i, base, enable);
    end
    packet(rail ? 8'h11 : 8'h10, 16'd7, payload, last_at);
  endtask

  task automatic check_rail_a(input logic [7:0] base, input logic enable, input string what);
    check(enable_a == enable, {what, ": rail A enable"});
    check(trace_a == 1'b1, {what, ": rail A trace"});
    check(threshold_a == base + 8'd2, {what, ": rail A threshold"});
    check(gate_a == base + 8'd1, {what, ": rail A gate"});
    check({dy_a, y0_a} == rail_word(1, base, enable), {what, ": rail A y0, dy"});
    check({dz_a, z0_a} == rail_word(2, base, enable), {what, ": rail A z0, dz"});
    check(origin_a == {base, 8'h33}, {what, ": rail A origin"});
    check(pitch_shift_a == 4'd8, {what, ": rail A pitch shift clamped"});
    check({columns_per_mm_a, outlier_gate_a} == rail_word(4, base, enable), {what, ": rail A word 4"});
    check({crown_high_a, crown_low_a} == rail_word(5, base, enable), {what, ": rail A crown"});
    check({gauge_design_a, gauge_band_a} == rail_word(6, base, enable), {what, ": rail A gauge"});
  endtask

  task automatic check_previous_a(input logic [7:0] base, input string what);
    check({previous_dy_a, previous_y0_a} == rail_word(1, base, 1'b0), {what, ": previous y0, dy"});
    check({previous_dz_a, previous_z0_a} == rail_word(2, base, 1'b0), {what, ": previous z0, dz"});
    check(previous_origin_a == {base, 8'h33}, {what, ": previous origin"});
    check(previous_pitch_shift_a == 4'd8, {what, ": previous pitch shift"});
    check(previous_outlier_gate_a == rail_word(4, base, 1'b0)[15:0], {what, ": previous outlier gate"});
    check({previous_crown_high_a, previous_crown_low_a} == rail_word(5, base, 1'b0), {what, ": previous crown"});
    check(previous_gauge_band_a == rail_word(6, base, 1'b0)[15:0], {what, ": previous gauge band"});
  endtask

  task automatic check_rail_b(input logic [7:0] base, input logic enable, input string what);
    check(enable_b == enable, {what, ": rail B enable"});
    check(threshold_b == base + 8'd2, {what, ": rail B threshold"});
    check({dy_b, y0_b} == rail_word(1, base, enable), {what, ": rail B y0, dy"});
    check({gauge_design_b, gauge_band_b} == rail_word(6, base, enable), {what, ": rail B gauge"});
  endtask

  task automatic frame_start(input logic rail);
    if (rail) begin
      ev_frame_start_b = 1'b1;
      ev_in_frame_b    = 1'b1;
    end else begin
      ev_frame_start_a = 1'b1;
      ev_in_frame_a    = 1'b1;
    end
    cycles(1);
    ev_frame_start_a = 1'b0;
    ev_frame_start_b = 1'b0;
  endtask

  task automatic load_packet(input logic rail, input int words, input int last_at);
    logic [31:0] payload [] = new[words];
    foreach (payload[i]) begin
      payload[i] = load_seed ^ i;
    end
    packet(rail ? 8'h41 : 8'h40, 16'd512, payload, last_at);
  endtask

  // Keep camera beats flowing while a frame is in progress
  logic beats_a_on = 1'b0;
  logic beats_b_on = 1'b0;
  always @(negedge clk) begin
    ev_beat_a <= beats_a_on;
    ev_beat_b <= beats_b_on;
  end

  initial begin
    logic [31:0] payload [];
    int          count_before;
    int          wait_cycles;

    $display("rpe_config_tb: start");
    cycles(3);
    rst_n      = 1'b1;
    host_rst_n = 1'b1;
    cycles(2);

    // Reset state
    check(!enable_a && !enable_b && (y0_a == 0) && (gauge_base == 0) && (dropped_packets == 0), "reset state");

    // Rail settings wait for the frame start
    $display("  rail settings at frame start");
    ev_in_frame_a = 1'b1;
    beats_a_on    = 1'b1;
    rail_packet(1'b0, 8'h20, 1'b1, 6);
    drain();
    check(!enable_a && (y0_a == 0), "rail A settings applied before the frame start");
    frame_start(1'b0);
    check_rail_a(8'h20, 1'b1, "first frame start");
    check(previous_y0_a == 0, "previous copy holds the reset settings");
    frame_start(1'b0);
    check_previous_a(8'h20, "second frame start");

    // Each malformed packet is dropped and counted
    $display("  drop cases");
    count_before = dropped_packets;
    payload = new[7];
    foreach (payload[i]) payload[i] = 32'hDEAD_0000 + i;
    packet(8'h55, 16'd7, payload, 6);
    rail_packet(1'b0, 8'h60, 1'b1, -1);
    queue[$] = {1'b1, queue[$][31:0]};
    queue[queue.size() - 8] = {1'b0, 8'h10, 8'd0, 16'd6};
    push(1'b1, {8'h20, 8'd0, 16'd6});
    rail_packet(1'b0, 8'h61, 1'b1, 3);
    rail_packet(1'b0, 8'h62, 1'b1, -1);
    push(1'b0, 32'h1111_1111);
    push(1'b1, 32'h2222_2222);
    packet(8'h30, 16'd3, payload, 2);
    drain();
    check(dropped_packets == count_before + 6, $sformatf("six drops counted, saw %0d", dropped_packets - count_before));
    frame_start(1'b0);
    check_rail_a(8'h20, 1'b1, "dropped packets leave the settings");

    // A malformed packet leaves an earlier pending packet in place
    rail_packet(1'b0, 8'h24, 1'b1, 6);
    rail_packet(1'b0, 8'h66, 1'b1, 4);
    drain();
    frame_start(1'b0);
    check_rail_a(8'h24, 1'b1, "pending packet survives a dropped one");

    // A later complete packet replaces the pending one
    rail_packet(1'b0, 8'h26, 1'b1, 6);
    rail_packet(1'b0, 8'h28, 1'b1, 6);
    drain();
    frame_start(1'b0);
    check_rail_a(8'h28, 1'b1, "latest pending packet applied");

    // The word after a dropped header with tlast is a header
    count_before = dropped_packets;
    push(1'b1, {8'h10, 8'd0, 16'd7});
    rail_packet(1'b0, 8'h2A, 1'b1, 6);
    drain();
    frame_start(1'b0);
    check_rail_a(8'h2A, 1'b1, "packet right after a header with tlast");
    check(dropped_packets == count_before + 1, "header with tlast counted once");

    // A packet ending in the frame start cycle waits for the next frame
    rail_packet(1'b0, 8'h2C, 1'b1, 6);
    while (queue.size() > 1) begin
      cycles(1);
      #0.5;
    end
    ev_frame_start_a = 1'b1;
    cycles(1);
    ev_frame_start_a = 1'b0;
    cycles(1);
    check_rail_a(8'h2A, 1'b1, "packet completed with the frame start waits");
    frame_start(1'b0);
    check_rail_a(8'h2C, 1'b1, "packet applied at the following frame start");

    // Pose settings and inertial sample come from complete packets only
    $display("  pose settings and inertial sample");
    payload = new[6];
    payload[0] = {8'd0, 8'hA7, 6'd0, 10'h2B5};
    foreach (payload[i]) if (i > 0) payload[i] = 32'h0101_0000 * i + 32'h77;
    packet(8'h20, 16'd6, payload, 6);
    packet(8'h20, 16'd6, payload, 5);
    drain();
    check(gauge_base == 0, "pose settings from a malformed packet");
    packet(8'h20, 16'd6, payload, 5);
    drain();
    check((minimum_points == 10'h2B5) && (open_count == 8'hA7), "pose word 0");
    check((minimum_pivot == payload[1]) && (measurement_noise == payload[2]) && (offset_noise == payload[3])
          && (rate_noise == payload[4]) && (gauge_base == payload[5]), "pose words 1 to 5");
    payload = new[4];
    foreach (payload[i]) payload[i] = 32'hF00D_0000 + i;
    packet(8'h30, 16'd4, payload, 1);
    drain();
    check(vertical_reference == 0, "inertial sample from a malformed packet");
    packet(8'h30, 16'd4, payload, 3);
    drain();
    check((rate_change_0 == payload[0]) && (rate_change_1 == payload[1]) && (rate_change_2 == payload[2])
          && (vertical_reference == payload[3]), "inertial sample");

    // A disable waits while beats flow, then applies after 1,500 idle cycles
    $display("  immediate disable");
    rail_packet(1'b0, 8'h30, 1'b0, 6);
    drain();
    cycles(2000);
    check(enable_a, "disable applied while the rail delivers beats");
    beats_a_on = 1'b0;
    wait_cycles = 0;
    while (enable_a && (wait_cycles < 3000)) begin
      cycles(1);
      wait_cycles++;
    end
    $display("  disable applied %0d cycles after the last beat", wait_cycles);
    check((wait_cycles >= 1499) && (wait_cycles <= 1503), "disable after 1,500 idle cycles");
    check_rail_a(8'h30, 1'b0, "idle disable");

    // Between frames a disable applies at once, an enable waits
    ev_in_frame_b = 1'b0;
    rail_packet(1'b1, 8'h40, 1'b1, 6);
    drain();
    cycles(50);
    check(!enable_b, "enable applied between frames");
    frame_start(1'b1);
    check_rail_b(8'h40, 1'b1, "rail B enabled at its frame start");
    ev_in_frame_b = 1'b0;
    rail_packet(1'b1, 8'h42, 1'b0, 6);
    wait_cycles = 0;
    while (queue.size() != 0) cycles(1);
    while (enable_b && (wait_cycles < 10)) begin
      cycles(1);
      wait_cycles++;
    end
    check(wait_cycles <= 2, $sformatf("disable between frames took %0d cycles", wait_cycles));
    check_rail_b(8'h42, 1'b0, "rail B disabled between frames");

    // Loads: dropped without a disable, held until the disable and the pass end
    $display("  profile loads");
    rail_packet(1'b1, 8'h44, 1'b1, 6);
    drain();
    frame_start(1'b1);
    beats_b_on = 1'b1;
    count_before = dropped_packets;
    load_seed = 32'h5A5A_0000;
    load_packet(1'b1, 512, 511);
    rail_packet(1'b0, 8'h32, 1'b1, 6);
    drain();
    check(dropped_packets == count_before + 1, "load without a disable counted");
    check(load_writes_b == 0, "load without a disable wrote points");
    frame_start(1'b0);
    check_rail_a(8'h32, 1'b1, "packet after a dropped load");

    rail_packet(1'b1, 8'h46, 1'b0, 6);
    load_seed = 32'h1234_0000;
    load_packet(1'b1, 512, 511);
    rail_packet(1'b0, 8'h34, 1'b1, 6);
    cycles(3000);
    check(enable_b, "disable of rail B applied while its beats flow");
    check(load_writes_b == 0, "held load wrote points");
    check(queue.size() > 500, "held load read on");
    pass_busy_b = 1'b1;
    frame_start(1'b1);
    cycles(100);
    check(!enable_b, "pending disable applied at the frame start");
    check(load_writes_b == 0, "load wrote while the second pass ran");
    pass_busy_b = 1'b0;
    drain();
    check(load_writes_b == 512, $sformatf("accepted load wrote %0d points", load_writes_b));
    check(load_errors == 0, "load data or index wrong");
    check(load_writes_a == 0, "load wrote the other rail");
    frame_start(1'b0);
    check_rail_a(8'h34, 1'b1, "packet after an accepted load");

    // A load cut short keeps its points and is counted
    count_before = dropped_packets;
    load_writes_b = 0;
    load_seed = 32'h0BAD_0000;
    load_packet(1'b1, 100, 99);
    drain();
    check(load_writes_b == 99, $sformatf("cut load wrote %0d points", load_writes_b));
    check(dropped_packets == count_before + 1, "cut load counted");
    check(load_errors == 0, "cut load data");

    // A load on a disabled rail goes ahead at once
    load_writes_b = 0;
    load_packet(1'b1, 512, 511);
    drain();
    check(load_writes_b == 512, "load on a disabled rail");

    // A restart of the host side drops the packet in progress uncounted
    $display("  host side restart");
    count_before = dropped_packets;
    rail_packet(1'b0, 8'h36, 1'b1, 6);
    while (queue.size() > 4) cycles(1);
    feed_on = 1'b0;
    cycles(1);
    queue.delete();
    host_rst_n = 1'b0;
    cycles(2);
    host_rst_n = 1'b1;
    feed_on = 1'b1;
    rail_packet(1'b0, 8'h38, 1'b1, 6);
    drain();
    frame_start(1'b0);
    check_rail_a(8'h38, 1'b1, "packet after a host side restart");
    check(dropped_packets == count_before, "cut packet counted");

    // The count saturates
    $display("  drop count saturation");
    for (int i = 0; i < 65600; i++) begin
      push(1'b1, 32'hFF00_0000);
    end
    drain();
    check(dropped_packets == 16'hFFFF, "drop count saturates");

    // Core reset clears every setting
    rst_n = 1'b0;
    host_rst_n = 1'b0;
    #1;
    check(!enable_a && (y0_a == 0) && (previous_y0_a == 0) && (gauge_base == 0) && (rate_change_0 == 0)
          && (dropped_packets == 0), "core reset clears the settings");

    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed (%0d errors)", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #5ms;
    $display("ERROR watchdog");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
