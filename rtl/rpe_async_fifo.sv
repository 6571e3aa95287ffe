// Host FIFO across the clock domains

module rpe_async_fifo #(
  parameter int WIDTH = 33
) (
  // The write reset is also sampled as data by the read side's synchronizer
  /* verilator lint_off SYNCASYNCNET */
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             read_clk,
  input  logic             read_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic             test_mode,
  input  logic             scan_en,

  // Write side
  output logic             write_side_rst_n,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic [4:0]       write_level,

  // Read side
  output logic             read_side_rst_n,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  input  logic             read_ready
);

  localparam int DEPTH = 16;

  logic             write_side_reset_in_n;
  logic             write_reset_in_read;

  logic [4:0]       write_pointer;
  logic [4:0]       write_pointer_gray;
  logic [4:0]       write_pointer_next;
  logic [4:0]       read_pointer_gray_synced;
  logic [4:0]       read_pointer_synced;

  logic [4:0]       read_pointer;
  logic [4:0]       read_pointer_gray;
  logic [4:0]       read_pointer_next;
  logic [4:0]       write_pointer_gray_synced;
  logic [4:0]       write_pointer_gray_seen;

  logic [DEPTH-1:0] word_clock;
  logic [WIDTH-1:0] storage [DEPTH];

  // Clear the write side at once on either reset
  // The host port must close as soon as the read side is cleared, and a read
  // reset can end before the next write clock edge. The release is on the
  // write clock. In test mode only the write reset pin acts.
  assign write_side_reset_in_n = test_mode ? write_rst_n : (write_rst_n & read_rst_n);

  rpe_reset_sync u_write_side_reset (
    .clk      (write_clk),
    .rst_in_n (write_side_reset_in_n),
    .test_mode(test_mode),
    .rst_out_n(write_side_rst_n)
  );

  // Bring the write reset into the read domain
  rpe_sync #(
    .WIDTH(1)
  ) u_write_reset_sync (
    .clk     (read_clk),
    .rst_n   (read_rst_n),
    .data_in (write_rst_n),
    .data_out(write_reset_in_read)
  );

  // Reset the read side on its own edges; in test mode only its own reset pin acts
  assign read_side_rst_n = test_mode ? read_rst_n : (read_rst_n & write_reset_in_read);

  // Advance the write pointer
  assign write_pointer_next = write_pointer + 5'd1;

  always_ff @(posedge write_clk or negedge write_side_rst_n) begin
    if (!write_side_rst_n) begin
      write_pointer      <= '0;
      write_pointer_gray <= '0;
    end else if (write_valid) begin
      write_pointer      <= write_pointer_next;
      write_pointer_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // Store the words behind one clock gate each
  for (genvar word = 0; word < DEPTH; word++) begin : g_word
    rpe_clock_gate u_gate (
      .clk        (write_clk),
      .enable     (write_valid && (write_pointer[3:0] == 4'(word))),
      .test_enable(scan_en),
      .gated_clk  (word_clock[word])
    );

    // The constraints find the words by this name
    logic [WIDTH-1:0] memory;

    always_ff @(posedge word_clock[word]) begin
      memory <= write_data;
    end

    assign storage[word] = memory;
  end

  // Count the words in use as the write side sees them
  rpe_sync #(
    .WIDTH(5)
  ) u_read_pointer_sync (
    .clk     (write_clk),
    .rst_n   (write_side_rst_n),
    .data_in (read_pointer_gray),
    .data_out(read_pointer_gray_synced)
  );

  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_binary
    assign read_pointer_synced[bit_index] = ^read_pointer_gray_synced[4:bit_index];
  end

  assign write_level = write_pointer - read_pointer_synced;

  // Synchronize the write pointer
  rpe_sync #(
    .WIDTH(5)
  ) u_write_pointer_sync (
    .clk     (read_clk),
    .rst_n   (read_side_rst_n),
    .data_in (write_pointer_gray),
    .data_out(write_pointer_gray_synced)
  );

  // Hold the pointer one more cycle because an asynchronous write-side
  // reset can change several of its bits at once. The read side is then
  // already in reset when a torn value reaches the compare.
  always_ff @(posedge read_clk or negedge read_side_rst_n) begin
    if (!read_side_rst_n) begin
      write_pointer_gray_seen <= '0;
    end else begin
      write_pointer_gray_seen <= write_pointer_gray_synced;
    end
  end

  // Read the oldest word
  assign read_valid        = (read_pointer_gray != write_pointer_gray_seen);
  assign read_pointer_next = read_pointer + 5'd1;

  // Register the word of the next cycle, so that the 16:1 select and its fanout end at a
  // register and not in the decoder. It loads only a word whose pointer has crossed, which
  // keeps the read side away from a word in the cycles around its write.
  logic             read_take;
  logic [4:0]       read_pointer_after;
  logic [4:0]       read_pointer_gray_after;
  logic             read_word_load;
  logic [WIDTH-1:0] read_word;

  assign read_take               = read_valid && read_ready;
  assign read_pointer_after      = read_take ? read_pointer_next : read_pointer;
  assign read_pointer_gray_after = read_pointer_after ^ (read_pointer_after >> 1);
  assign read_word_load          = (read_pointer_gray_after != write_pointer_gray_synced);

  always_ff @(posedge read_clk or negedge read_side_rst_n) begin
    if (!read_side_rst_n) begin
      read_word <= '0;
    end else if (read_word_load) begin
      read_word <= storage[read_pointer_after[3:0]];
    end
  end

  assign read_data = read_word;

  always_ff @(posedge read_clk or negedge read_side_rst_n) begin
    if (!read_side_rst_n) begin
      read_pointer      <= '0;
      read_pointer_gray <= '0;
    end else if (read_take) begin
      read_pointer      <= read_pointer_next;
      read_pointer_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

endmodule
