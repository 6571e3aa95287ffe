// Host receiver and FIFO unit testbench
`timescale 1ns/1ps

module rpe_async_fifo_tb;

  logic        clk_core = 1'b0;
  logic        clk_fabric = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_fabric_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        core_rst_n;
  logic        fabric_rst_n;

  logic [31:0] host_tdata;
  logic        host_tvalid;
  logic        host_tlast;
  logic        host_tready;
  logic        fifo_write;
  logic [32:0] fifo_write_data;
  logic [4:0]  fifo_level;
  logic        write_side_rst_n;
  logic        read_side_rst_n;
  logic        read_valid;
  logic [32:0] read_data;
  logic        read_ready;

  int          errors = 0;
  int          sent = 0;
  int          received = 0;
  logic [31:0] next_word = 32'd1;
  logic [31:0] last_received = 32'd0;
  logic [31:0] first_after_release = 32'd0;
  logic        first_after_pending = 1'b0;
  logic        first_after_seen = 1'b0;
  logic        sender_on = 1'b1;
  int          reader_ready_percent = 100;
  int          accepted_in_window = 0;
  int          send_budget = -1;
  realtime     last_core_edge = 0.0;

  always #8.0 clk_fabric = ~clk_fabric;
  always #4.237 clk_core = ~clk_core;

  rpe_reset_sync u_reset_core (
    .clk      (clk_core),
    .rst_in_n (rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_n)
  );

  rpe_reset_sync u_reset_fabric (
    .clk      (clk_fabric),
    .rst_in_n (rst_fabric_n),
    .test_mode(test_mode),
    .rst_out_n(fabric_rst_n)
  );

  rpe_host_rx u_host (
    .clk        (clk_fabric),
    .rst_n      (write_side_rst_n),
    .host_tdata (host_tdata),
    .host_tvalid(host_tvalid),
    .host_tlast (host_tlast),
    .host_tready(host_tready),
    .fifo_write (fifo_write),
    .fifo_data  (fifo_write_data),
    .fifo_level (fifo_level)
  );

  rpe_async_fifo u_host_fifo (
    .write_clk       (clk_fabric),
    .write_rst_n     (fabric_rst_n),
    .read_clk        (clk_core),
    .read_rst_n      (core_rst_n),
    .test_mode       (test_mode),
    .scan_en         (1'b0),
    .write_side_rst_n(write_side_rst_n),
    .write_valid     (fifo_write),
    .write_data      (fifo_write_data),
    .write_level     (fifo_level),
    .read_side_rst_n (read_side_rst_n),
    .read_valid      (read_valid),
    .read_data       (read_data),
    .read_ready      (read_ready)
  );

  // Offer a numbered word every cycle; tlast is a function of the number
  // A budget of -1 leaves the sender unlimited.
  assign host_tvalid = sender_on && (send_budget != 0);
  assign host_tdata  = next_word;
  assign host_tlast  = next_word[0] ^ next_word[3];

  always @(posedge clk_fabric) begin
    if (host_tvalid && host_tready) begin
      sent++;
      accepted_in_window++;
      if (first_after_pending) begin
        first_after_release = next_word;
        first_after_pending = 1'b0;
      end
      next_word <= next_word + 32'd1;
      if (send_budget > 0) begin
        send_budget--;
      end
    end
  end

  // Flag a word taken while either domain is in reset
  always @(posedge clk_fabric) begin
    if (host_tvalid && host_tready && !(core_rst_n && fabric_rst_n)) begin
      $display("ERROR word %0d accepted at %0.3f ns with the %0s domain in reset", next_word, $realtime,
               core_rst_n ? string'("fabric") : string'("core"));
      errors++;
    end
  end

  always @(posedge clk_core) begin
    last_core_edge = $realtime;
  end

  // Check order and content on the core side
  always @(posedge clk_core) begin
    read_ready <= ($urandom_range(99) < reader_ready_percent);
    if (read_valid && read_ready) begin
      received++;
      if (read_data[32] != (read_data[0] ^ read_data[3])) begin
        $display("ERROR word %0d has tlast %0d", read_data[31:0], read_data[32]);
        errors++;
      end
      if (read_data[31:0] <= last_received) begin
        $display("ERROR word %0d after %0d", read_data[31:0], last_received);
        errors++;
      end else if ((read_data[31:0] > first_after_release) && (read_data[31:0] != last_received + 32'd1)) begin
        $display("ERROR word %0d after %0d, both taken since the last release", read_data[31:0], last_received);
        errors++;
      end
      if (read_data[31:0] == first_after_release) begin
        first_after_seen = 1'b1;
      end
      last_received = read_data[31:0];
    end
  end

  task automatic wait_fabric(input int cycles);
    repeat (cycles) @(posedge clk_fabric);
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // Check that the first word taken after a release arrives
  task automatic check_first_after_release(input string name);
    wait_fabric(60);
    if (!first_after_seen) begin
      $display("ERROR %s: word %0d, the first taken after the release, never arrived", name, first_after_release);
      errors++;
    end else begin
      $display("  %s: first word after the release (%0d) arrived", name, first_after_release);
    end
  endtask

  task automatic fabric_reset(input real offset_ns, input int cycles);
    int edges;
    wait_fabric(1);
    #(offset_ns);
    rst_fabric_n = 1'b0;
    #0.1;
    if (host_tready !== 1'b0) begin
      $display("ERROR host_tready did not fall at once with the fabric reset");
      errors++;
    end
    // The core side follows two core edges later
    edges = 0;
    while (read_side_rst_n) begin
      @(posedge clk_core);
      #0.1;
      edges++;
    end
    if (edges != 2) begin
      $display("ERROR core side cleared %0d core edges after the fabric reset", edges);
      errors++;
    end
    wait_fabric(cycles);
    first_after_seen    = 1'b0;
    first_after_pending = 1'b1;
    #3.3;
    rst_fabric_n = 1'b1;

    // host_tready rises at the fifth fabric edge after the release
    edges = 0;
    while (!host_tready && edges < 8) begin
      @(posedge clk_fabric);
      #0.1;
      edges++;
    end
    if (edges != 5) begin
      $display("ERROR host_tready rose %0d fabric edges after the fabric reset's release", edges);
      errors++;
    end
  endtask

  task automatic core_reset(input real offset_ns, input int cycles);
    wait_core(1);
    #(offset_ns);
    rst_core_n  = 1'b0;
    #0.1;
    if (read_side_rst_n !== 1'b0) begin
      $display("ERROR core side of the FIFO not cleared at once");
      errors++;
    end
    if (host_tready !== 1'b0) begin
      $display("ERROR host_tready did not fall at once with the core reset");
      errors++;
    end
    wait_core(cycles);
    first_after_seen    = 1'b0;
    first_after_pending = 1'b1;
    #1.7;
    rst_core_n = 1'b1;
  endtask

  // Pulse the core reset with the host idle, then start a packet at once
  task automatic idle_core_reset(input real offset_ns, input int cycles);
    string name;
    int    edges;
    name = $sformatf("idle core reset %0d cycles at %0.1f ns", cycles, offset_ns);
    sender_on = 1'b0;
    wait_fabric(6);
    if (host_tready !== 1'b1) begin
      $display("ERROR %s: host_tready low before the reset", name);
      errors++;
    end
    #(offset_ns);
    rst_core_n          = 1'b0;
    first_after_seen    = 1'b0;
    first_after_pending = 1'b1;
    sender_on           = 1'b1;
    #0.1;
    if (host_tready !== 1'b0) begin
      $display("ERROR %s: host_tready still high 0.1 ns after rst_core_n fell", name);
      errors++;
    end
    #(8.474 * cycles - 0.1);
    rst_core_n = 1'b1;

    // host_tready rises at the third fabric edge after the core side's release
    @(posedge core_rst_n);
    edges = 0;
    while (!host_tready && edges < 8) begin
      @(posedge clk_fabric);
      #0.1;
      edges++;
    end
    if (edges != 3) begin
      $display("ERROR %s: host_tready rose %0d fabric edges after the core side's release", name, edges);
      errors++;
    end
    check_first_after_release(name);

    // Drain what was sent
    sender_on = 1'b0;
    wait_fabric(20);
    if (last_received != next_word - 32'd1) begin
      $display("ERROR %s: last word %0d received, %0d sent", name, last_received, next_word - 32'd1);
      errors++;
    end
  endtask

  // Read 8 words, then pulse the core reset between a fabric edge and the
  // next core edge, so that the synchronized core reset holds no fabric edge
  task automatic short_core_reset(input real width_ns);
    string   name;
    int      read_before;
    realtime fabric_edge;
    realtime core_edge;
    realtime gap;
    bit      found;
    name = $sformatf("short core reset %0.1f ns", width_ns);

    // Empty both sides with a fabric reset
    sender_on    = 1'b0;
    send_budget  = -1;
    wait_fabric(2);
    #1.3;
    rst_fabric_n = 1'b0;
    wait_fabric(3);
    #2.1;
    rst_fabric_n = 1'b1;
    wait_fabric(8);
    if (host_tready !== 1'b1) begin
      $display("ERROR %s: host_tready low after the fabric reset", name);
      errors++;
    end

    // Send one 8-word packet and let the core side read it
    read_before         = received;
    first_after_seen    = 1'b0;
    first_after_pending = 1'b1;
    send_budget         = 8;
    sender_on           = 1'b1;
    wait_fabric(30);
    sender_on   = 1'b0;
    send_budget = -1;
    if (received != read_before + 8) begin
      $display("ERROR %s: %0d of 8 words read before the reset", name, received - read_before);
      errors++;
    end
    read_before = received;

    // Find a fabric edge with the next core edge width + 0.7 ns after it
    found = 1'b0;
    for (int edge_count = 0; edge_count < 500 && !found; edge_count++) begin
      @(posedge clk_fabric);
      fabric_edge = $realtime;
      core_edge   = last_core_edge + 8.474;
      gap         = core_edge - fabric_edge;
      found       = (gap > width_ns + 0.6) && (gap < width_ns + 0.8);
    end
    if (!found) begin
      $display("ERROR %s: no fabric edge at the wanted phase", name);
      errors++;
      return;
    end

    // Start 0.2 ns after the fabric edge and end 0.5 ns before the core edge
    #0.2;
    rst_core_n = 1'b0;
    #0.1;
    if (host_tready !== 1'b0) begin
      $display("ERROR %s: host_tready still high 0.1 ns after rst_core_n fell", name);
      errors++;
    end
    #(core_edge - 0.5 - $realtime);
    rst_core_n = 1'b1;
    @(posedge core_rst_n);
    $display("  %s: core edge %0.2f ns after the fabric edge, synchronized reset released %0.2f ns after it",
             name, gap, $realtime - fabric_edge);
    if ($realtime - fabric_edge >= 16.0) begin
      $display("ERROR %s: the synchronized core reset holds a fabric edge", name);
      errors++;
    end

    // Nothing may be read again
    wait_fabric(400);
    if (received != read_before) begin
      $display("ERROR %s: %0d words read again after the reset", name, received - read_before);
      errors++;
    end

    // The next word sent must be the next one read
    first_after_seen    = 1'b0;
    first_after_pending = 1'b1;
    send_budget         = 1;
    sender_on           = 1'b1;
    check_first_after_release(name);
    sender_on   = 1'b0;
    send_budget = -1;
  endtask

  initial begin
    $display("rpe_async_fifo_tb: start");
    read_ready = 1'b0;
    #37;
    rst_fabric_n = 1'b1;
    #11;
    first_after_pending = 1'b1;
    rst_core_n = 1'b1;

    // Full rate with a reader that is always ready
    check_first_after_release("start");
    accepted_in_window = 0;
    wait_fabric(200);
    $display("  full rate: %0d words in 200 fabric cycles", accepted_in_window);
    if (accepted_in_window < 198) begin
      $display("ERROR the receiver stalls with an empty FIFO");
      errors++;
    end

    // Slow reader fills the FIFO
    reader_ready_percent = 10;
    wait_fabric(400);
    $display("  slow reader: %0d sent, %0d received", sent, received);
    reader_ready_percent = 60;

    // Each reset alone in the middle of traffic, at several phases
    for (int round = 0; round < 6; round++) begin
      fabric_reset(0.7 + 2.3 * round, 3 + round);
      check_first_after_release($sformatf("fabric reset %0d", round));
      core_reset(0.4 + 1.3 * round, 4 + round);
      check_first_after_release($sformatf("core reset %0d", round));
    end

    // Both resets together, released apart
    wait_fabric(5);
    rst_core_n   = 1'b0;
    rst_fabric_n = 1'b0;
    wait_fabric(4);
    rst_fabric_n = 1'b1;
    wait_core(9);
    first_after_seen    = 1'b0;
    first_after_pending = 1'b1;
    rst_core_n = 1'b1;
    check_first_after_release("both resets");

    // Drain and compare
    reader_ready_percent = 100;
    #1;
    sender_on = 1'b0;
    wait_fabric(40);
    if (last_received != next_word - 32'd1) begin
      $display("ERROR last word %0d received, %0d sent", last_received, next_word - 32'd1);
      errors++;
    end

    // Core reset with the host idle, at several phases and lengths
    for (int round = 0; round < 8; round++) begin
      idle_core_reset(0.9 + 1.9 * round, (round % 2 == 0) ? 1 : 5);
    end

    // Core reset too short for a fabric edge
    short_core_reset(1.7);
    short_core_reset(2.6);
    short_core_reset(3.6);

    // Scan mode hands the pin reset through
    test_mode = 1'b1;
    rst_core_n = 1'b0;
    #0.1;
    if (core_rst_n !== 1'b0) begin
      $display("ERROR test mode does not pass the reset through");
      errors++;
    end
    rst_core_n = 1'b1;
    #0.1;
    if (core_rst_n !== 1'b1) begin
      $display("ERROR test mode does not release the reset at once");
      errors++;
    end

    $display("rpe_async_fifo_tb: %0d sent, %0d received", sent, received);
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
