// Rail memory

module rpe_rail_memory #(
  parameter logic RAIL = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        trace,
  input  logic        ev_frame_start,
  input  logic        ev_frame_end,
  input  logic        ev_frame_void,
  input  logic        ev_row_end,
  input  logic        ev_short_row,

  input  logic        point_valid,
  input  logic [8:0]  point_row,
  input  logic [31:0] point_word,

  input  logic        outlier_write,
  input  logic [8:0]  outlier_row,
  input  logic        outlier_buffer,

  input  logic        window_read,
  input  logic        window_read_buffer,
  input  logic [8:0]  window_read_row,
  output logic        window_grant,
  output logic        window_data_valid,
  output logic [31:0] window_data,

  input  logic        pass_read,
  input  logic        pass_read_buffer,
  input  logic [8:0]  pass_read_row,
  output logic        pass_grant,
  output logic        pass_data_valid,
  output logic [31:0] pass_data,

  input  logic        profile_read,
  input  logic [8:0]  profile_index,
  output logic        profile_data_valid,
  output logic [31:0] profile_data,

  input  logic        load_write,
  input  logic [8:0]  load_index,
  input  logic [31:0] load_data,

  output logic        current_buffer,
  output logic        point_buffer,
  output logic        point_current,
  output logic [1:0]  written,
  output logic        record_valid,
  output logic [63:0] record_data
);

  localparam logic [31:0] OUTLIER_BIT = 32'h4000_0000;
  localparam logic [16:0] CYCLE_LAST = '1;

  // Frame count
  logic        frame_seen;
  logic [15:0] frame_number;
  logic [16:0] write_cycle;

  // Frame of the row in the network
  logic [15:0] row_frame_number;
  logic        row_trace;
  logic [16:0] row_cycle_base;
  logic [16:0] row_write_cycle;

  // Waiting outlier write
  logic        outlier_pending;
  logic [8:0]  pending_row;
  logic        pending_buffer;

  // Point buffer ports
  logic [1:0]  network_access;
  logic [1:0]  outlier_access;
  logic [1:0]  window_access;
  logic [1:0]  pass_access;
  logic [8:0]  point_address [2];
  logic [31:0] point_din [2];
  logic [31:0] point_mask [2];
  logic [31:0] point_dout [2];

  // Read returns
  logic [1:0]  window_delay;
  logic [1:0]  window_buffer_delay;
  logic [1:0]  pass_delay;
  logic [1:0]  pass_buffer_delay;
  logic [1:0]  profile_delay;
  logic [1:0]  profile_odd_delay;
  logic [63:0] profile_dout;

  // Point record
  logic [8:0]  record_row;
  logic [15:0] record_column;
  logic [16:0] record_cycle;
  logic [15:0] record_frame;

  // Count frames and cycles from the tuser beat
  // The counter holds the number of the next edge, at which a write presented now is sampled.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_seen   <= 1'b0;
      frame_number <= '0;
      write_cycle  <= CYCLE_LAST;
    end else begin
      if (ev_frame_start) begin
        frame_seen  <= 1'b1;
        write_cycle <= 17'd3;
        if (frame_seen) begin
          frame_number <= frame_number + 16'd1;
        end
      end else if (write_cycle != CYCLE_LAST) begin
        write_cycle <= write_cycle + 17'd1;
      end
    end
  end

  assign current_buffer = frame_number[0];

  // Tag the row in the network with its frame and its trace setting
  // A tuser can cut a frame while the point of its last row is still in the network, so the
  // point goes to the buffer of its own frame. A searched row has at least 32 beats, and its
  // point leaves the network within 28 cycles, so one tag is enough. The trace setting is
  // taken at the row end too, because the cutting tuser or an immediate disable at the frame
  // end applies the next settings before the point is written.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_frame_number <= '0;
      row_trace        <= 1'b0;
    end else if (ev_row_end && !ev_short_row) begin
      row_frame_number <= frame_number;
      row_trace        <= trace;
    end
  end

  assign point_buffer = row_frame_number[0];

  // Compare the whole frame number for the first pass
  // Two tuser beats within a point's latency bring the buffer parity back to the row's own.
  assign point_current = row_frame_number == frame_number;

  // Count the write cycle from the tuser of the row's frame
  // A tuser that cuts the frame restarts write_cycle before the point of its last row is written.
  // This count takes write_cycle's value at the row end and goes on from there, so the record's
  // write cycle and frame number name the same frame. Without a cut both counts are equal.
  assign row_cycle_base = (ev_row_end && !ev_short_row) ? write_cycle : row_write_cycle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_write_cycle <= CYCLE_LAST;
    end else if (row_cycle_base != CYCLE_LAST) begin
      row_write_cycle <= row_cycle_base + 17'd1;
    end else begin
      row_write_cycle <= row_cycle_base;
    end
  end

  // Track the written flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= '0;
    end else if (!enable) begin
      written <= '0;
    end else if (ev_frame_start) begin
      written[frame_seen & ~frame_number[0]] <= 1'b0;
    end else if (ev_frame_end && !ev_frame_void) begin
      written[frame_number[0]] <= 1'b1;
    end
  end

  // Hold an outlier write until its buffer is free
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outlier_pending <= 1'b0;
      pending_row     <= '0;
      pending_buffer  <= 1'b0;
    end else if (outlier_write) begin
      outlier_pending <= 1'b1;
      pending_row     <= outlier_row;
      pending_buffer  <= outlier_buffer;
    end else if (|outlier_access) begin
      outlier_pending <= 1'b0;
    end
  end

  // Arbitrate each point buffer
  // Priority: network write, outlier write, window read, pass read.
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    assign network_access[buffer] = point_valid && point_buffer == buffer[0];
    assign outlier_access[buffer] = outlier_pending && pending_buffer == buffer[0] && !network_access[buffer];
    assign window_access[buffer]  = window_read && window_read_buffer == buffer[0]
                                    && !network_access[buffer] && !outlier_access[buffer];
    assign pass_access[buffer]    = pass_read && pass_read_buffer == buffer[0]
                                    && !network_access[buffer] && !outlier_access[buffer] && !window_access[buffer];

    always_comb begin
      if (network_access[buffer]) begin
        point_address[buffer] = point_row;
      end else if (outlier_access[buffer]) begin
        point_address[buffer] = pending_row;
      end else if (window_access[buffer]) begin
        point_address[buffer] = window_read_row;
      end else begin
        point_address[buffer] = pass_read_row;
      end
    end

    // Write the whole word, or only its outlier bit
    assign point_din[buffer]  = point_word | (network_access[buffer] ? 32'd0 : OUTLIER_BIT);
    assign point_mask[buffer] = network_access[buffer] ? '1 : OUTLIER_BIT;
  end

  rpe_sram_512x32 u_point0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .read      (window_access[0] | pass_access[0]),
    .write     (network_access[0] | outlier_access[0]),
    .address   (point_address[0]),
    .write_data(point_din[0]),
    .write_mask(point_mask[0]),
    .read_data (point_dout[0])
  );

  rpe_sram_512x32 u_point1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .read      (window_access[1] | pass_access[1]),
    .write     (network_access[1] | outlier_access[1]),
    .address   (point_address[1]),
    .write_data(point_din[1]),
    .write_mask(point_mask[1]),
    .read_data (point_dout[1])
  );

  assign window_grant = |window_access;
  assign pass_grant   = |pass_access;

  // Return read data two cycles after the grant
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_delay        <= '0;
      window_buffer_delay <= '0;
      pass_delay          <= '0;
      pass_buffer_delay   <= '0;
      profile_delay       <= '0;
      profile_odd_delay   <= '0;
    end else begin
      window_delay        <= {window_delay[0], window_grant};
      window_buffer_delay <= {window_buffer_delay[0], window_read_buffer};
      pass_delay          <= {pass_delay[0], pass_grant};
      pass_buffer_delay   <= {pass_buffer_delay[0], pass_read_buffer};
      profile_delay       <= {profile_delay[0], profile_read};
      profile_odd_delay   <= {profile_odd_delay[0], profile_index[0]};
    end
  end

  assign window_data_valid  = window_delay[1];
  assign window_data        = window_buffer_delay[1] ? point_dout[1] : point_dout[0];
  assign pass_data_valid    = pass_delay[1];
  assign pass_data          = pass_buffer_delay[1] ? point_dout[1] : point_dout[0];
  assign profile_data_valid = profile_delay[1];
  assign profile_data       = profile_odd_delay[1] ? profile_dout[63:32] : profile_dout[31:0];

  // Keep two design points in each word
  rpe_sram_256x64 u_profile (
    .clk       (clk),
    .rst_n     (rst_n),
    .read      (profile_read),
    .write     (load_write),
    .address   (load_write ? load_index[8:1] : profile_index[8:1]),
    .write_data({load_data, load_data}),
    .write_mask(load_index[0] ? {32'hFFFF_FFFF, 32'd0} : {32'd0, 32'hFFFF_FFFF}),
    .read_data (profile_dout)
  );

  // Record each traced point at its write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid  <= 1'b0;
      record_row    <= '0;
      record_column <= '0;
      record_cycle  <= '0;
      record_frame  <= '0;
    end else begin
      record_valid <= point_valid && point_word[31] && row_trace;
      if (point_valid) begin
        record_row    <= point_row;
        record_column <= point_word[15:0];
        record_cycle  <= row_write_cycle;
        record_frame  <= row_frame_number;
      end
    end
  end

  assign record_data = {4'd3, RAIL, record_row, record_column, record_cycle, 1'b0, record_frame};

endmodule
