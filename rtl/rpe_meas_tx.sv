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

  localparam int FIFO_BEATS   = 8;
  localparam int BUFFER_BEATS = FIFO_BEATS - 1;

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

  logic [3:0]   candidate;
  logic [3:0]   fits;
  logic [1:0]   chosen;
  logic [2:0]   chosen_length;
  logic [3:0]   level;
  logic [3:0]   free_beats;
  logic         start;

  logic         moving;
  logic [1:0]   moving_kind;
  logic [1:0]   moving_beat;
  logic         moving_last;

  logic [3:0]   release_slot;
  logic [3:0]   bypass;
  logic [3:0]   capture;
  logic [3:0]   drop;
  logic [2:0]   drop_count;
  logic [15:0]  dropped_records;
  logic [17:0]  dropped_records_sum;
  logic [15:0]  dropped_records_now;

  logic [63:0]  frame_beat0;
  logic [63:0]  pose_beat0;
  logic [63:0]  point_beat_a;
  logic [63:0]  point_beat_b;

  logic         write_valid;
  logic [63:0]  write_data;
  logic         write_last;

  logic         pop;
  logic         head_load;
  logic         head_clock;
  logic         buffer_empty;
  logic         buffer_write;
  logic         buffer_read;
  logic [2:0]   buffer_count;
  logic [2:0]   buffer_write_pointer;
  logic [2:0]   buffer_read_pointer;
  logic [BUFFER_BEATS-1:0] buffer_clock;
  logic [64:0]  buffer [BUFFER_BEATS];

  assign record_valid = {point_record_valid_b, point_record_valid_a, pose_record_valid, frame_record_valid};

  // Keep only the listed bits
  assign frame_incoming_head = frame_record_data[59:32] & FRAME_BEAT0_BITS[59:32];
  assign frame_incoming_tail = {frame_record_data[255:192] & FRAME_BEAT3_BITS, frame_record_data[191:64]};
  assign pose_incoming_head  = pose_record_data[59:0] & POSE_BEAT0_BITS[59:0];
  assign pose_incoming_tail  = pose_record_data[191:64];
  assign point_incoming_a    = point_record_data_a[59:0] & POINT_BITS[59:0];
  assign point_incoming_b    = point_record_data_b[59:0] & POINT_BITS[59:0];

  // Move the first waiting or arriving record, in priority order, that the FIFO has room for
  assign candidate  = slot_full | record_valid;
  assign pop        = meas_tvalid && meas_tready;
  assign level      = 4'(meas_tvalid) + 4'(buffer_count);
  assign free_beats = 4'(FIFO_BEATS) - level + 4'(pop);
  assign fits       = candidate & {(free_beats >= 4'd1), (free_beats >= 4'd1), (free_beats >= 4'd3), (free_beats >= 4'd4)};

  always_comb begin
    if (fits[FRAME]) begin
      chosen        = 2'(FRAME);
      chosen_length = 3'd4;
    end else if (fits[POSE]) begin
      chosen        = 2'(POSE);
      chosen_length = 3'd3;
    end else if (fits[POINT_A]) begin
      chosen        = 2'(POINT_A);
      chosen_length = 3'd1;
    end else begin
      chosen        = 2'(POINT_B);
      chosen_length = 3'd1;
    end
  end

  assign start = !moving && (fits != 4'b0000);

  assign moving_last = (moving_kind == 2'(FRAME)) ? (moving_beat == 2'd3) : (moving_beat == 2'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      moving      <= 1'b0;
      moving_kind <= 2'(FRAME);
      moving_beat <= 2'd0;
    end else if (start && (chosen_length != 3'd1)) begin
      moving      <= 1'b1;
      moving_kind <= chosen;
      moving_beat <= 2'd1;
    end else if (moving) begin
      moving      <= !moving_last;
      moving_beat <= moving_beat + 2'd1;
    end
  end

  // Take a record into a free place, and free it once its last beat has moved.
  // A record that finds its place taken is dropped even if the place frees in the same cycle.
  for (genvar kind = 0; kind < 4; kind++) begin : g_slot
    localparam bit SINGLE = (kind == POINT_A) || (kind == POINT_B);

    assign release_slot[kind] = (start && (chosen == 2'(kind)) && SINGLE)
                             || (moving && (moving_kind == 2'(kind)) && moving_last);
    assign bypass[kind]       = start && (chosen == 2'(kind)) && !slot_full[kind];
    assign capture[kind]      = record_valid[kind] && !slot_full[kind];
    assign drop[kind]         = record_valid[kind] && slot_full[kind];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_full[kind] <= 1'b0;
      end else if (capture[kind]) begin
        slot_full[kind] <= !(bypass[kind] && SINGLE);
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
    end else if (start && (chosen == 2'(FRAME))) begin
      dropped_records <= '0;
    end else begin
      dropped_records <= dropped_records_now;
    end
  end

  // Form the first beat from the place, or straight from the record
  assign frame_beat0  = {4'd1, (slot_full[FRAME] ? frame_slot_head : frame_incoming_head),
                         dropped_records_now, dropped_packets};
  assign pose_beat0   = {4'd2, (slot_full[POSE] ? pose_slot_head : pose_incoming_head)};
  assign point_beat_a = {4'd3, (slot_full[POINT_A] ? point_slot_a : point_incoming_a)};
  assign point_beat_b = {4'd3, (slot_full[POINT_B] ? point_slot_b : point_incoming_b)};

  // Select the beat that enters the FIFO
  assign write_valid = start || moving;

  always_comb begin
    write_data = '0;
    write_last = 1'b0;
    if (start) begin
      write_last = (chosen_length == 3'd1);
      case (chosen)
        2'(FRAME):   write_data = frame_beat0;
        2'(POSE):    write_data = pose_beat0;
        2'(POINT_A): write_data = point_beat_a;
        default:     write_data = point_beat_b;
      endcase
    end else begin
      write_last = moving_last;
      case ({moving_kind[0], moving_beat})
        3'b0_01: write_data = frame_slot_tail[63:0];
        3'b0_10: write_data = frame_slot_tail[127:64];
        3'b0_11: write_data = frame_slot_tail[191:128];
        3'b1_01: write_data = pose_slot_tail[63:0];
        default: write_data = pose_slot_tail[127:64];
      endcase
    end
  end

  // Refill the output register from the buffer, or directly when it is empty
  assign buffer_empty = (buffer_count == 3'd0);
  assign head_load    = !meas_tvalid || pop;
  assign buffer_read  = head_load && !buffer_empty;
  assign buffer_write = write_valid && !(head_load && buffer_empty);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meas_tvalid <= 1'b0;
    end else if (head_load) begin
      meas_tvalid <= !buffer_empty || write_valid;
    end
  end

  rpe_clock_gate u_head_gate (
    .clk        (clk),
    .enable     (head_load && (!buffer_empty || write_valid)),
    .test_enable(scan_en),
    .gated_clk  (head_clock)
  );

  always_ff @(posedge head_clock or negedge rst_n) begin
    if (!rst_n) begin
      meas_tlast <= 1'b0;
      meas_tdata <= '0;
    end else if (buffer_empty) begin
      meas_tlast <= write_last;
      meas_tdata <= write_data;
    end else begin
      meas_tlast <= buffer[buffer_read_pointer][64];
      meas_tdata <= buffer[buffer_read_pointer][63:0];
    end
  end

  // Buffer the beats behind the output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_count         <= '0;
      buffer_write_pointer <= '0;
      buffer_read_pointer  <= '0;
    end else begin
      buffer_count <= buffer_count + 3'(buffer_write) - 3'(buffer_read);
      if (buffer_write) begin
        buffer_write_pointer <= (buffer_write_pointer == 3'(BUFFER_BEATS - 1)) ? 3'd0 : buffer_write_pointer + 3'd1;
      end
      if (buffer_read) begin
        buffer_read_pointer <= (buffer_read_pointer == 3'(BUFFER_BEATS - 1)) ? 3'd0 : buffer_read_pointer + 3'd1;
      end
    end
  end

  for (genvar entry = 0; entry < BUFFER_BEATS; entry++) begin : g_buffer
    logic [64:0] stored;

    rpe_clock_gate u_gate (
      .clk        (clk),
      .enable     (buffer_write && (buffer_write_pointer == 3'(entry))),
      .test_enable(scan_en),
      .gated_clk  (buffer_clock[entry])
    );

    always_ff @(posedge buffer_clock[entry] or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= {write_last, write_data};
      end
    end

    assign buffer[entry] = stored;
  end

endmodule
