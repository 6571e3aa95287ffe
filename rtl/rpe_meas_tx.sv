// Measurement stream formatter

module rpe_meas_tx (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Records; the kind fields and the counts are written here, not taken
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         frame_record_valid,
  input  logic [255:0] frame_record_data,
  input  logic         pose_record_valid,
  input  logic [191:0] pose_record_data,
  input  logic         point_record_valid_a,
  input  logic [63:0]  point_record_data_a,
  input  logic         point_record_valid_b,
  input  logic [63:0]  point_record_data_b,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0]  dropped_packets,

  // Measurement stream
  output logic [63:0]  meas_tdata,
  output logic         meas_tvalid,
  output logic         meas_tlast,
  input  logic         meas_tready
);

  // Record kinds, in priority order
  localparam int FRAME   = 0;
  localparam int POSE    = 1;
  localparam int POINT_A = 2;
  localparam int POINT_B = 3;

  // The 8 beats of the FIFO are the output register and 7 entries
  localparam int ENTRIES = 7;

  // Listed bits of each record; the kind and the counts are inserted here
  localparam logic [63:0] FRAME_BEAT0_BITS = 64'h0FFF_F7FF_0000_0000;
  localparam logic [63:0] FRAME_BEAT3_BITS = 64'h03FF_03FF_03FF_03FF;
  localparam logic [63:0] POSE_BEAT0_BITS  = 64'h0FFF_F41F_FFFF_FFFF;
  localparam logic [63:0] POINT_BITS       = 64'h0FFF_FFFF_FFFE_FFFF;

  logic [3:0]   record_valid;
  logic [27:0]  frame_incoming_head;
  logic [191:0] frame_incoming_tail;
  logic [59:0]  pose_incoming_head;
  logic [127:0] pose_incoming_tail;
  logic [59:0]  point_incoming_a;
  logic [59:0]  point_incoming_b;

  logic [3:0]   slot_clock;
  logic [3:0]   slot_full;
  logic [27:0]  frame_slot_head;
  logic [191:0] frame_slot_tail;
  logic [59:0]  pose_slot_head;
  logic [127:0] pose_slot_tail;
  logic [59:0]  point_slot_a;
  logic [59:0]  point_slot_b;

  logic [3:0]   level;
  logic [3:0]   fits;
  logic [3:0]   take;
  logic         writer_free;

  logic [1:0]   moving_beat;
  logic         moving_frame;
  logic         moving_last;
  logic [2:0]   frame_tail_select;
  logic [1:0]   pose_tail_select;

  logic [3:0]   release_slot;
  logic [3:0]   capture;
  logic [3:0]   drop;
  logic [2:0]   drop_count;
  logic [15:0]  dropped_records;
  logic [17:0]  dropped_records_sum;
  logic [15:0]  dropped_records_now;

  logic         write_valid;
  logic [63:0]  write_data;
  logic         write_last;

  logic         buffer_empty;
  logic         beat_ready;
  logic         head_load;
  logic         head_take;
  logic         head_clock;
  logic [2:0]   buffer_count;
  logic [2:0]   buffer_count_written;
  logic         buffer_clock;
  logic [64:0]  buffer [ENTRIES];
  logic [64:0]  head_sources [ENTRIES + 1];

  assign record_valid = {point_record_valid_b, point_record_valid_a, pose_record_valid, frame_record_valid};

  // Keep only the listed bits
  assign frame_incoming_head = frame_record_data[59:32] & FRAME_BEAT0_BITS[59:32];
  assign frame_incoming_tail = {frame_record_data[255:192] & FRAME_BEAT3_BITS, frame_record_data[191:64]};
  assign pose_incoming_head  = pose_record_data[59:0] & POSE_BEAT0_BITS[59:0];
  assign pose_incoming_tail  = pose_record_data[191:64];
  assign point_incoming_a    = point_record_data_a[59:0] & POINT_BITS[59:0];
  assign point_incoming_b    = point_record_data_b[59:0] & POINT_BITS[59:0];

  // Count the room from registers alone, so a beat leaving in this cycle is not yet free.
  // This keeps meas_tready out of the record moves, the places and the FIFO entries.
  assign level       = 4'(meas_tvalid) + 4'(buffer_count);
  assign fits        = (slot_full | record_valid) & {(level <= 4'd7), (level <= 4'd7), (level <= 4'd5), (level <= 4'd4)};
  assign writer_free = (moving_beat == 2'd0);

  // Start the first record that fits, in priority order
  assign take[FRAME]   = writer_free && fits[FRAME];
  assign take[POSE]    = writer_free && fits[POSE] && !fits[FRAME];
  assign take[POINT_A] = writer_free && fits[POINT_A] && (fits[1:0] == 2'b00);
  assign take[POINT_B] = writer_free && fits[POINT_B] && (fits[2:0] == 3'b000);

  // Move the later beats of a frame or pose record, one a cycle; the room for all of them
  // was counted at the first beat, so no other record starts before the last
  assign moving_last = moving_frame ? (moving_beat == 2'd3) : (moving_beat == 2'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      moving_beat  <= 2'd0;
      moving_frame <= 1'b0;
    end else if (take[FRAME] || take[POSE]) begin
      moving_beat  <= 2'd1;
      moving_frame <= take[FRAME];
    end else if (!writer_free) begin
      moving_beat  <= moving_last ? 2'd0 : moving_beat + 2'd1;
    end
  end

  // Select the later beats
  assign frame_tail_select[0] = moving_frame && (moving_beat == 2'd1);
  assign frame_tail_select[1] = moving_frame && (moving_beat == 2'd2);
  assign frame_tail_select[2] = moving_frame && (moving_beat == 2'd3);
  assign pose_tail_select[0]  = !moving_frame && (moving_beat == 2'd1);
  assign pose_tail_select[1]  = !moving_frame && (moving_beat == 2'd2);

  // Take a record into a free place, and free it once its last beat has moved.
  // A record that finds its place taken is dropped even if the place frees in the same cycle.
  for (genvar kind = 0; kind < 4; kind++) begin : g_slot
    localparam bit SINGLE = (kind == POINT_A) || (kind == POINT_B);

    if (SINGLE) begin : g_single
      assign release_slot[kind] = take[kind];
    end else begin : g_multiple
      assign release_slot[kind] = moving_last && (moving_frame == (kind == FRAME));
    end
    assign capture[kind] = record_valid[kind] && !slot_full[kind];
    assign drop[kind]    = record_valid[kind] && slot_full[kind];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_full[kind] <= 1'b0;
      end else if (capture[kind]) begin
        slot_full[kind] <= !(take[kind] && SINGLE);
      end else if (release_slot[kind]) begin
        slot_full[kind] <= 1'b0;
      end
    end

    rpe_clock_gate u_gate (
      .clk        (clk),
      .enable     (capture[kind]),
      .test_enable(scan_en),
      .gated_clk  (slot_clock[kind])
    );
  end

  always_ff @(posedge slot_clock[FRAME] or negedge rst_n) begin
    if (!rst_n) begin
      frame_slot_head <= '0;
      frame_slot_tail <= '0;
    end else begin
      frame_slot_head <= frame_incoming_head;
      frame_slot_tail <= frame_incoming_tail;
    end
  end

  always_ff @(posedge slot_clock[POSE] or negedge rst_n) begin
    if (!rst_n) begin
      pose_slot_head <= '0;
      pose_slot_tail <= '0;
    end else begin
      pose_slot_head <= pose_incoming_head;
      pose_slot_tail <= pose_incoming_tail;
    end
  end

  always_ff @(posedge slot_clock[POINT_A] or negedge rst_n) begin
    if (!rst_n) begin
      point_slot_a <= '0;
    end else begin
      point_slot_a <= point_incoming_a;
    end
  end

  always_ff @(posedge slot_clock[POINT_B] or negedge rst_n) begin
    if (!rst_n) begin
      point_slot_b <= '0;
    end else begin
      point_slot_b <= point_incoming_b;
    end
  end

  // Count dropped records; a frame record takes the count, this cycle's drops included
  assign drop_count          = 3'(drop[0]) + 3'(drop[1]) + 3'(drop[2]) + 3'(drop[3]);
  assign dropped_records_sum = 18'(dropped_records) + 18'(drop_count);
  assign dropped_records_now = (dropped_records_sum > 18'h0FFFF) ? 16'hFFFF : dropped_records_sum[15:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_records <= '0;
    end else if (take[FRAME]) begin
      dropped_records <= '0;
    end else begin
      dropped_records <= dropped_records_now;
    end
  end

  // Select the beat that enters the FIFO; a first beat comes from its place, or straight
  // from the record when the record moves in the cycle it arrives
  assign write_valid = take[FRAME] || take[POSE] || take[POINT_A] || take[POINT_B] || !writer_free;
  assign write_last  = take[POINT_A] || take[POINT_B] || moving_last;
  assign write_data  = ({64{take[FRAME]}} & {4'd1, 28'd0, dropped_records_now, dropped_packets})
                     | ({64{take[FRAME] && slot_full[FRAME]}} & {4'd0, frame_slot_head, 32'd0})
                     | ({64{take[FRAME] && !slot_full[FRAME]}} & {4'd0, frame_incoming_head, 32'd0})
                     | ({64{take[POSE]}} & {4'd2, 60'd0})
                     | ({64{take[POSE] && slot_full[POSE]}} & {4'd0, pose_slot_head})
                     | ({64{take[POSE] && !slot_full[POSE]}} & {4'd0, pose_incoming_head})
                     | ({64{take[POINT_A] || take[POINT_B]}} & {4'd3, 60'd0})
                     | ({64{take[POINT_A] && slot_full[POINT_A]}} & {4'd0, point_slot_a})
                     | ({64{take[POINT_A] && !slot_full[POINT_A]}} & {4'd0, point_incoming_a})
                     | ({64{take[POINT_B] && slot_full[POINT_B]}} & {4'd0, point_slot_b})
                     | ({64{take[POINT_B] && !slot_full[POINT_B]}} & {4'd0, point_incoming_b})
                     | ({64{frame_tail_select[0]}} & frame_slot_tail[63:0])
                     | ({64{frame_tail_select[1]}} & frame_slot_tail[127:64])
                     | ({64{frame_tail_select[2]}} & frame_slot_tail[191:128])
                     | ({64{pose_tail_select[0]}} & pose_slot_tail[63:0])
                     | ({64{pose_tail_select[1]}} & pose_slot_tail[127:64]);

  // Shift every beat into the FIFO, so that the oldest beat sits in entry buffer_count - 1.
  // When the FIFO is empty, the output register takes the beat at once and the count stays 0.
  assign buffer_empty = (buffer_count == 3'd0);
  assign beat_ready   = !buffer_empty || write_valid;

  rpe_clock_gate u_buffer_gate (
    .clk        (clk),
    .enable     (write_valid),
    .test_enable(scan_en),
    .gated_clk  (buffer_clock)
  );

  always_ff @(posedge buffer_clock or negedge rst_n) begin
    if (!rst_n) begin
      buffer <= '{default: '0};
    end else begin
      buffer[0] <= {write_last, write_data};
      for (int entry = 1; entry < ENTRIES; entry++) begin
        buffer[entry] <= buffer[entry - 1];
      end
    end
  end

  assign head_sources[0] = {write_last, write_data};

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_head_source
    assign head_sources[entry + 1] = buffer[entry];
  end

  // Load the output register when it is empty or its beat is taken.
  // meas_tready arrives late, so it only enables this load and selects the next count and
  // meas_tvalid; everything it chooses between is formed from registers.
  assign head_load = !meas_tvalid || meas_tready;
  assign head_take = head_load && beat_ready;

  rpe_clock_gate u_head_gate (
    .clk        (clk),
    .enable     (head_take),
    .test_enable(scan_en),
    .gated_clk  (head_clock)
  );

  always_ff @(posedge head_clock or negedge rst_n) begin
    if (!rst_n) begin
      meas_tlast <= 1'b0;
      meas_tdata <= '0;
    end else begin
      {meas_tlast, meas_tdata} <= head_sources[buffer_count];
    end
  end

  // Count the beats behind the output register
  assign buffer_count_written = buffer_count + 3'(write_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meas_tvalid  <= 1'b0;
      buffer_count <= '0;
    end else begin
      if (head_load) begin
        meas_tvalid <= beat_ready;
      end
      buffer_count <= head_take ? buffer_count_written - 3'd1 : buffer_count_written;
    end
  end

endmodule
