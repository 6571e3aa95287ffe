// Window generator of one rail
module rpe_window_rail (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        ev_row_end,
  input  logic [8:0]  ev_row,
  input  logic        ev_frame_start,
  input  logic        ev_frame_end,
  input  logic        ev_frame_void,
  input  logic        current_buffer,
  input  logic [1:0]  written,
  input  logic        prepare_update,
  input  logic [15:0] shift,
  input  logic        windows_forced_open,
  output logic        window_write,
  output logic        window_parity,
  output logic        window_open,
  output logic [15:0] window_column,
  output logic        window_read,
  output logic        window_read_buffer,
  output logic [8:0]  window_read_row,
  input  logic        window_grant,
  input  logic        window_data_valid,
  // Only the valid bit, the outlier bit and the column of a point word are used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] window_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        update_prepared,
  output logic [15:0] latency
);

  // Cycles from a row end to its window read, so that the network takes the window of the
  // row two further on 23 cycles after the row's last beat
  localparam int ROW_DELAY = 18;
  // Cycles after a flush in which returning read data is dropped
  localparam logic [1:0] FLUSH_CYCLES = 2'd3;
  // Cycles from a frame end to the provisional first-row windows of the next frame
  localparam logic [4:0] END_DELAY = 5'd20;

  // Frame tracking
  logic in_frame;
  logic previous_buffer;
  logic open_frame;
  logic prepared;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      previous_buffer <= 1'b0;
      open_frame <= 1'b0;
    end else begin
      in_frame <= (in_frame & ~ev_frame_end & ~ev_frame_void) | ev_frame_start;
      if (ev_frame_end || ev_frame_void) begin
        previous_buffer <= current_buffer;
        open_frame <= ev_frame_void;
      end
    end
  end

  // Start rows 0 and 1 of the next frame after a frame end, again after an update that
  // used the frame, or at a frame start that found them unwritten
  logic [4:0] end_count;
  logic       start_update_prepare;
  logic       start_end_prepare;
  logic       start_frame_prepare;
  logic       start_prepare;
  logic [1:0] flush_count;
  logic       preparing;
  logic       preparing_update;

  assign start_update_prepare = prepare_update && !in_frame && !ev_frame_start;
  assign start_end_prepare = (end_count == 5'd1) && !in_frame && !ev_frame_start;
  assign start_frame_prepare = ev_frame_start && (!prepared || ev_frame_void);
  assign start_prepare = start_update_prepare || start_end_prepare || start_frame_prepare;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_count <= '0;
    end else if (ev_frame_end) begin
      end_count <= END_DELAY;
    end else if (end_count != '0) begin
      end_count <= end_count - 5'd1;
    end
  end

  // Row end events on their way to the read
  logic [ROW_DELAY-1:0] row_events;
  logic                 row_event;

  assign row_event = ev_row_end && enable && (ev_row <= 9'd509);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_events <= '0;
    end else if (start_prepare) begin
      row_events <= '0;
    end else begin
      row_events <= {row_events[ROW_DELAY-2:0], row_event};
    end
  end

  // Read requests, scan position and the last good column
  logic [1:0]  requests;
  logic [8:0]  scan_row;
  logic [8:0]  data_row;
  logic        good_found;
  logic [15:0] good_column;
  logic        word_good;
  logic        found;
  logic [15:0] column;
  logic [17:0] shifted_column;
  logic        column_open;

  assign window_read = (requests != '0) && (flush_count == '0);
  assign window_read_buffer = previous_buffer;
  assign window_read_row = scan_row;

  assign word_good = window_data[31] && !window_data[30];
  assign found = word_good || good_found;
  assign column = word_good ? window_data[15:0] : good_column;
  assign shifted_column = {2'b0, column} + {{2{shift[15]}}, shift};
  assign column_open = !found || open_frame || !written[previous_buffer] || windows_forced_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      requests <= '0;
      scan_row <= '0;
      data_row <= '0;
      good_found <= 1'b0;
      good_column <= '0;
      flush_count <= '0;
      preparing <= 1'b0;
      preparing_update <= 1'b0;
      prepared <= 1'b0;
      update_prepared <= 1'b0;
      window_write <= 1'b0;
      window_parity <= 1'b0;
      window_open <= 1'b1;
      window_column <= '0;
    end else begin
      window_write <= 1'b0;
      if (ev_frame_end || ev_frame_void) begin
        prepared <= 1'b0;
      end
      if (prepare_update) begin
        update_prepared <= in_frame || ev_frame_start;
      end
      if (start_prepare) begin
        flush_count <= FLUSH_CYCLES;
        preparing <= 1'b1;
        preparing_update <= start_update_prepare;
        requests <= '0;
      end else if (flush_count != '0) begin
        flush_count <= flush_count - 2'd1;
        if (flush_count == 2'd1) begin
          requests <= 2'd2;
          scan_row <= '0;
          data_row <= '0;
          good_found <= 1'b0;
        end
      end else begin
        // Count requests in, grants out
        if (row_events[ROW_DELAY-1] && !(window_read && window_grant)) begin
          requests <= requests + 2'd1;
        end else if (!row_events[ROW_DELAY-1] && window_read && window_grant) begin
          requests <= requests - 2'd1;
        end
        if (window_read && window_grant) begin
          scan_row <= scan_row + 9'd1;
        end
        // Write the window of the row just read
        if (window_data_valid) begin
          good_found <= found;
          if (word_good) begin
            good_column <= window_data[15:0];
          end
          data_row <= data_row + 9'd1;
          window_write <= 1'b1;
          window_parity <= data_row[0];
          window_open <= column_open;
          if (shifted_column[17]) begin
            window_column <= 16'd0;
          end else if (shifted_column[16:15] != 2'b00) begin
            window_column <= 16'h7FFF;
          end else begin
            window_column <= shifted_column[15:0];
          end
          if (preparing && (data_row == 9'd1)) begin
            preparing <= 1'b0;
            prepared <= 1'b1;
            update_prepared <= update_prepared | preparing_update;
          end
        end
      end
    end
  end

  // Latency from the frame end to the row-0 window of an update, counted so that the
  // frame's last beat is cycle 0 and the count stops in the cycle that writes row 0
  logic latency_frozen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latency <= '1;
      latency_frozen <= 1'b1;
    end else begin
      if (ev_frame_end) begin
        latency <= 16'd2;
        latency_frozen <= 1'b0;
      end else if (!latency_frozen && (latency != '1)) begin
        latency <= latency + 16'd1;
      end
      if (preparing_update && preparing && (flush_count == '0) && window_data_valid
          && (data_row == '0)) begin
        latency_frozen <= 1'b1;
      end
    end
  end

endmodule
