// RPE top-level testbench

`timescale 1ns/1ps

module rpe_tb;
  import rpe_tb_pkg::*;

  localparam int RESET_CYCLES = 16;
  localparam longint CORE_START_PS = 1000;
  localparam longint FABRIC_START_PS = 3000;
  localparam longint FABRIC_HALF_PS = 8000;
  localparam int EVENT_MAX = 4096;
  localparam int HOST_WORDS = 65536;
  localparam longint CYCLE_LIMIT = 2_000_000;
  localparam int PROGRESS_CYCLES = 32768;

  // Clocks and resets
  real period_ns = 8.474;
  longint period_ps = 8474;
  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_fabric_n = 1'b1;
  longint cycle = -longint'(RESET_CYCLES);

  // Device ports
  logic [63:0] cam_a_tdata;
  logic        cam_a_tvalid;
  logic        cam_a_tlast;
  logic        cam_a_tuser;
  logic        cam_a_tready;
  logic [63:0] cam_b_tdata;
  logic        cam_b_tvalid;
  logic        cam_b_tlast;
  logic        cam_b_tuser;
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
  int          test_mode_setting = 0;
  logic [7:0]  scan_in = 8'd0;
  logic [7:0]  scan_out;

  // Schedule
  longint event_cycle [EVENT_MAX];
  int event_kind [EVENT_MAX];
  int event_a [EVENT_MAX];
  int event_b [EVENT_MAX];
  int event_c [EVENT_MAX];
  int event_d [EVENT_MAX];
  int events = 0;
  longint end_cycle = -1;
  bit backpressure = 1'b0;
  bit workload = 1'b0;
  string test_name = "";

  // Windows of resets and of meas_tready low, by class
  localparam int WINDOW_CORE = 0;
  localparam int WINDOW_FABRIC = 1;
  localparam int WINDOW_READY = 2;
  longint window_from [3][EVENT_MAX];
  longint window_to [3][EVENT_MAX];
  int windows [3];

  // Host words, bit 33 marking a line that host.hex did not fill
  logic [33:0] host_words [HOST_WORDS];
  int host_event = 0;
  int host_word = 0;
  int host_left = 0;
  longint host_accepted = 0;
  logic [31:0] host_junk = 32'h9E37_79B9;

  // Camera requests, made two cycles ahead of the tuser beat
  logic [1:0] camera_start = 2'b00;
  int camera_descriptor [2];
  int camera_rows [2];
  int camera_flags [2];

  error_counts_t own_errors;
  error_counts_t camera_a_errors;
  error_counts_t camera_b_errors;
  error_counts_t monitor_errors;
  bit monitor_done;
  bit run_end = 1'b0;
  bit finished = 1'b0;
  bit setup_done = 1'b0;
  int dispatch_index = 0;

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

  rpe_tb_camera u_camera_a (
    .clk              (clk_core),
    .rail             (1'b0),
    .start            (camera_start[0]),
    .start_descriptor (camera_descriptor[0]),
    .start_rows       (camera_rows[0]),
    .start_flags      (camera_flags[0]),
    .tdata            (cam_a_tdata),
    .tvalid           (cam_a_tvalid),
    .tlast            (cam_a_tlast),
    .tuser            (cam_a_tuser),
    .errors           (camera_a_errors)
  );

  rpe_tb_camera u_camera_b (
    .clk              (clk_core),
    .rail             (1'b1),
    .start            (camera_start[1]),
    .start_descriptor (camera_descriptor[1]),
    .start_rows       (camera_rows[1]),
    .start_flags      (camera_flags[1]),
    .tdata            (cam_b_tdata),
    .tvalid           (cam_b_tvalid),
    .tlast            (cam_b_tlast),
    .tuser            (cam_b_tuser),
    .errors           (camera_b_errors)
  );

  rpe_tb_monitor u_monitor (
    .clk_core     (clk_core),
    .clk_fabric   (clk_fabric),
    .rst_core_n   (rst_core_n),
    .rst_fabric_n (rst_fabric_n),
    .cycle        (cycle),
    .period_ps    (period_ps),
    .backpressure (backpressure),
    .workload     (workload),
    .run_end      (run_end),
    .cam_tvalid   ({cam_b_tvalid, cam_a_tvalid}),
    .cam_tready   ({cam_b_tready, cam_a_tready}),
    .cam_tlast    ({cam_b_tlast, cam_a_tlast}),
    .cam_tuser    ({cam_b_tuser, cam_a_tuser}),
    .host_tready  (host_tready),
    .meas_tdata   (meas_tdata),
    .meas_tvalid  (meas_tvalid),
    .meas_tlast   (meas_tlast),
    .meas_tready  (meas_tready),
    .errors       (monitor_errors),
    .done         (monitor_done)
  );

  // Report a setup or host error
  task automatic fail(int kind, string message);
    if (own_errors[kind] < ERROR_PRINT_LIMIT) $display("ERROR %s: %s", error_name(kind), message);
    own_errors[kind] = own_errors[kind] + 1;
  endtask

  // Read the schedule, skipping comments and blank lines
  task automatic read_schedule(string path);
    int fd;
    int fields;
    int line_number;
    int at;
    int kind;
    int a;
    int b;
    int c;
    int d;
    string line;
    bit blank;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail(ERR_SETUP, {"cannot read ", path});
      return;
    end
    line_number = 0;
    while (!$feof(fd)) begin
      line = "";
      if ($fgets(line, fd) == 0) break;
      line_number++;
      blank = 1'b1;
      for (int i = 0; i < line.len(); i++) begin
        if (line.getc(i) == "#") break;
        if (line.getc(i) != " " && line.getc(i) != "\t" && line.getc(i) != "\n" && line.getc(i) != "\r") begin
          blank = 1'b0;
          break;
        end
      end
      if (blank) continue;
      fields = $sscanf(line, "%d %d %d %d %d %d", at, kind, a, b, c, d);
      if (fields != 6) begin
        fail(ERR_SETUP, $sformatf("%s line %0d does not hold six integers", path, line_number));
        continue;
      end
      if (events == EVENT_MAX) begin
        fail(ERR_SETUP, $sformatf("%s holds more than %0d events", path, EVENT_MAX));
        break;
      end
      event_cycle[events] = longint'(at);
      event_kind[events] = kind;
      event_a[events] = a;
      event_b[events] = b;
      event_c[events] = c;
      event_d[events] = d;
      events++;
    end
    $fclose(fd);
  endtask

  // Order events by cycle, keeping the file order within a cycle
  task automatic sort_schedule();
    longint at;
    int kind;
    int a;
    int b;
    int c;
    int d;
    int j;
    for (int i = 1; i < events; i++) begin
      at = event_cycle[i];
      kind = event_kind[i];
      a = event_a[i];
      b = event_b[i];
      c = event_c[i];
      d = event_d[i];
      for (j = i; j > 0 && event_cycle[j-1] > at; j--) begin
        event_cycle[j] = event_cycle[j-1];
        event_kind[j] = event_kind[j-1];
        event_a[j] = event_a[j-1];
        event_b[j] = event_b[j-1];
        event_c[j] = event_c[j-1];
        event_d[j] = event_d[j-1];
      end
      event_cycle[j] = at;
      event_kind[j] = kind;
      event_a[j] = a;
      event_b[j] = b;
      event_c[j] = c;
      event_d[j] = d;
    end
  endtask

  // Check every event and collect the windows
  task automatic check_schedule();
    int window;
    for (int i = 0; i < events; i++) begin
      if (event_cycle[i] < 0) fail(ERR_SETUP, $sformatf("event at negative cycle %0d", event_cycle[i]));
      case (event_kind[i])
        1: if (event_a[i] != 0 && event_a[i] != 1) fail(ERR_SETUP, $sformatf("camera event at cycle %0d names rail %0d", event_cycle[i], event_a[i]));
        2: begin
          if (event_a[i] < 0 || event_b[i] < 1 || event_a[i] + event_b[i] > HOST_WORDS)
            fail(ERR_SETUP, $sformatf("host packet at cycle %0d has words %0d to %0d", event_cycle[i], event_a[i], event_a[i] + event_b[i] - 1));
          else
            for (int w = event_a[i]; w < event_a[i] + event_b[i]; w++)
              if (host_words[w][33]) begin
                fail(ERR_SETUP, $sformatf("host packet at cycle %0d uses word %0d, which host.hex does not hold", event_cycle[i], w));
                break;
              end
        end
        3, 4, 5: begin
          window = event_kind[i] == 3 ? WINDOW_CORE : event_kind[i] == 4 ? WINDOW_FABRIC : WINDOW_READY;
          if (event_a[i] < 1) fail(ERR_SETUP, $sformatf("event of kind %0d at cycle %0d lasts %0d cycles", event_kind[i], event_cycle[i], event_a[i]));
          window_from[window][windows[window]] = event_cycle[i];
          window_to[window][windows[window]] = event_cycle[i] + longint'(event_a[i]);
          windows[window]++;
          if (event_kind[i] == 5) backpressure = 1'b1;
        end
        9: if (end_cycle < 0) end_cycle = event_cycle[i];
        default: fail(ERR_SETUP, $sformatf("event at cycle %0d has unknown kind %0d", event_cycle[i], event_kind[i]));
      endcase
    end
    if (end_cycle < 0) fail(ERR_SETUP, "the schedule has no end event");
    if (end_cycle > CYCLE_LIMIT) fail(ERR_SETUP, $sformatf("the run ends at cycle %0d, beyond the bench's limit of %0d", end_cycle, CYCLE_LIMIT));
  endtask

  function automatic bit in_window(int window, longint at);
    for (int i = 0; i < windows[window]; i++)
      if (at >= window_from[window][i] && at < window_to[window][i]) return 1'b1;
    return 1'b0;
  endfunction

  // Set up the run and start the core clock
  initial begin
    string dir;
    own_errors = '0;
    for (int i = 0; i < 3; i++) windows[i] = 0;
    for (int k = 0; k < 2; k++) begin
      camera_descriptor[k] = 0;
      camera_rows[k] = 0;
      camera_flags[k] = 0;
    end
    for (int i = 0; i < HOST_WORDS; i++) host_words[i] = {1'b1, 33'd0};

    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.474;
    period_ps = longint'(period_ns * 1000.0);
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if (!$value$plusargs("test_mode=%d", test_mode_setting)) test_mode_setting = 0;
    test_mode = (test_mode_setting != 0);
    workload = (test_name == "workload");
    dir = case_dir();
    $display("bench: run %s, clk_core period %0d ps, clk_fabric period %0d ps, test_mode %0d", test_name, period_ps, 2 * FABRIC_HALF_PS, test_mode);

    if (test_name == "") fail(ERR_SETUP, "no +test=NAME plusarg");
    else if (period_ps < 2000) fail(ERR_SETUP, $sformatf("clk_core period of %0d ps is too short", period_ps));
    else begin
      if (file_exists({dir, "host.hex"})) $readmemh({dir, "host.hex"}, host_words);
      else fail(ERR_SETUP, {"cannot read ", dir, "host.hex"});
      if (!file_exists({dir, "frames.hex"})) fail(ERR_SETUP, {"cannot read ", dir, "frames.hex"});
      read_schedule({dir, "schedule.txt"});
      sort_schedule();
      check_schedule();
      if (backpressure) $display("bench: %0d events, end at cycle %0d, meas_tready low at times", events, end_cycle);
      else $display("bench: %0d events, end at cycle %0d, meas_tready always high", events, end_cycle);
    end
    setup_done = 1'b1;

    #(CORE_START_PS * 1ps);
    forever begin
      clk_core = 1'b1;
      #((period_ps / 2) * 1ps);
      clk_core = 1'b0;
      #((period_ps - period_ps / 2) * 1ps);
    end
  end

  // Start the fabric clock
  initial begin
    #(FABRIC_START_PS * 1ps);
    forever begin
      clk_fabric = 1'b1;
      #(FABRIC_HALF_PS * 1ps);
      clk_fabric = 1'b0;
      #(FABRIC_HALF_PS * 1ps);
    end
  end

  // Apply resets between rising edges
  always @(negedge clk_core) begin
    rst_core_n = (cycle >= 0) && !in_window(WINDOW_CORE, cycle);
    rst_fabric_n = (cycle >= 0) && !in_window(WINDOW_FABRIC, cycle);
  end

  // Print a summary and end the run
  task automatic finish_run(string reason);
    int total;
    string text;
    error_counts_t counts;
    finished = 1'b1;
    if (reason != "") $display("ERROR %s", reason);
    total = (reason != "") ? 1 : 0;
    text = "";
    for (int kind = 0; kind < ERROR_KINDS; kind++) begin
      counts[kind] = own_errors[kind] + camera_a_errors[kind] + camera_b_errors[kind] + monitor_errors[kind];
      total += int'(counts[kind]);
      if (counts[kind] != 0) begin
        if (text != "") text = {text, ", "};
        text = {text, $sformatf("%0d %s", counts[kind], error_name(kind))};
      end
    end
    if (reason != "") begin
      if (text != "") text = {text, ", "};
      text = {text, reason};
    end
    $display("bench: run %s ends at cycle %0d with %0d errors", test_name, cycle, total);
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %s", text);
    $finish(0);
  endtask

  // Stop a run that overstays its schedule
  initial begin
    longint limit_ps;
    wait (setup_done);
    #1;
    if (own_errors[ERR_SETUP] != 0 || camera_a_errors[ERR_SETUP] != 0 || camera_b_errors[ERR_SETUP] != 0 || monitor_errors[ERR_SETUP] != 0)
      finish_run("");
    limit_ps = (end_cycle + longint'(RESET_CYCLES) + 1000) * period_ps + CORE_START_PS;
    #(limit_ps * 1ps);
    if (!finished) finish_run($sformatf("watchdog: the run did not end by cycle %0d", end_cycle + 1000));
  end

  // Dispatch events, drive meas_tready and end the run
  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    camera_start <= 2'b00;

    while (dispatch_index < events && event_cycle[dispatch_index] <= cycle + 2) begin
      case (event_kind[dispatch_index])
        1: begin
          camera_start[event_a[dispatch_index]] <= 1'b1;
          camera_descriptor[event_a[dispatch_index]] <= event_b[dispatch_index];
          camera_rows[event_a[dispatch_index]] <= event_c[dispatch_index];
          camera_flags[event_a[dispatch_index]] <= event_d[dispatch_index];
          $display("bench: cycle %0d: camera %s frame, descriptor %0d, %0d rows, flags 0x%0h",
                   event_cycle[dispatch_index], (event_a[dispatch_index] != 0) ? "B" : "A",
                   event_b[dispatch_index], event_c[dispatch_index], event_d[dispatch_index]);
        end
        2: $display("bench: cycle %0d: host packet, words %0d to %0d", event_cycle[dispatch_index],
                    event_a[dispatch_index], event_a[dispatch_index] + event_b[dispatch_index] - 1);
        3: $display("bench: cycle %0d: core reset for %0d cycles", event_cycle[dispatch_index], event_a[dispatch_index]);
        4: $display("bench: cycle %0d: fabric reset for %0d cycles", event_cycle[dispatch_index], event_a[dispatch_index]);
        5: $display("bench: cycle %0d: meas_tready low for %0d cycles", event_cycle[dispatch_index], event_a[dispatch_index]);
        default: ;
      endcase
      dispatch_index++;
    end

    meas_tready <= !in_window(WINDOW_READY, cycle + 1);

    if (cycle > 0 && cycle % longint'(PROGRESS_CYCLES) == 0)
      $display("bench: cycle %0d of %0d, %0d host words accepted", cycle, end_cycle, host_accepted);

    if (setup_done && cycle == end_cycle) begin
      run_end <= 1'b1;
      if (host_left > 0 || host_event < events)
        for (int i = host_event; i < events; i++)
          if (event_kind[i] == 2) begin
            fail(ERR_HOST, $sformatf("the host packet of cycle %0d was not accepted whole by the end of the run", event_cycle[i]));
            break;
          end
      if (host_left > 0)
        fail(ERR_HOST, $sformatf("%0d words of the current host packet were not accepted by the end of the run", host_left));
    end
    if (monitor_done && !finished) finish_run("");
  end

  // Offer host packets as fast as host_tready allows
  always @(posedge clk_fabric) begin
    longint now_ps;
    now_ps = longint'($realtime * 1000.0);

    if (host_tvalid && host_tready === 1'b1) begin
      host_word++;
      host_left--;
      host_accepted++;
    end

    if (host_left == 0) begin
      while (host_event < events && event_kind[host_event] != 2) host_event++;
      if (host_event < events && now_ps >= CORE_START_PS + (event_cycle[host_event] + longint'(RESET_CYCLES)) * period_ps) begin
        host_word = event_a[host_event];
        host_left = event_b[host_event];
        host_event++;
      end
    end

    host_junk = host_junk * 32'h0019_660D + 32'h3C6E_F35F;
    if (host_left > 0) begin
      host_tvalid <= 1'b1;
      host_tdata <= host_words[host_word][31:0];
      host_tlast <= host_words[host_word][32];
    end else begin
      host_tvalid <= 1'b0;
      host_tdata <= host_junk;
      host_tlast <= host_junk[5];
    end
  end

endmodule
