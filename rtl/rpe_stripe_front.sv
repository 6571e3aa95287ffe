// Stripe front end

module rpe_stripe_front (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [63:0]      cam_tdata,
  input  logic             cam_tvalid,
  input  logic             cam_tlast,
  input  logic             cam_tuser,
  input  logic [7:0]       threshold,

  output logic             ev_beat,
  output logic             ev_frame_start,
  output logic             ev_row_end,
  output logic [8:0]       ev_row,
  output logic             ev_frame_end,
  output logic             ev_frame_void,
  output logic             ev_in_frame,
  output logic             ev_short_row,

  output logic             pk_valid,
  output logic [7:0]       pk_hit,
  output logic [7:0][39:0] pk_record,
  output logic             pk_row_end,
  output logic             pk_short_row,
  output logic [8:0]       pk_row
);

  localparam int LANES = 8;
  localparam int PAIRS = LANES / 2;

  // Port registers
  logic [63:0] port_data;
  logic        port_valid;
  logic        port_last;
  logic        port_user;

  // Frame and row state
  logic        frame_short;
  logic [8:0]  row_index;
  logic [5:0]  beat_index;

  // Beat decode
  logic        frame_beat;
  logic [8:0]  beat_row;
  logic [5:0]  beat_number;
  logic        beat_row_last;
  logic        beat_row_short;
  logic        beat_frame_last;
  logic        beat_frame_short;

  // Track stage
  logic [63:0] track_data;
  logic        track_valid;
  logic        track_first;
  logic        track_frame_last;
  logic [5:0]  track_beat;

  // Delay stage
  logic [63:0] delay_data;
  logic        delay_valid;
  logic        delay_first;
  logic        delay_last;
  logic        delay_short;
  logic        delay_frame_last;
  logic [5:0]  delay_beat;
  logic [8:0]  delay_row;
  logic [7:0]  threshold_previous;
  logic [7:0]  threshold_used;

  // Level stage (background removed)
  logic [LANES-1:0][7:0] level;
  logic        level_valid;
  logic        level_continues;
  logic        level_first;
  logic        level_last;
  logic        level_short;
  logic [5:0]  level_beat;
  logic [8:0]  level_row;

  // Hold stage (beat waiting for its right neighbours)
  logic [LANES-1:0][7:0] hold;
  logic [2:0][7:0]       hold_tail;
  logic        hold_pending;
  logic        hold_first;
  logic        hold_last;
  logic        hold_short;
  logic [5:0]  hold_beat;
  logic [8:0]  hold_row;

  // Evaluation
  logic        evaluate_next;
  logic        evaluate_flush;
  logic        evaluate;
  logic        row_cut;
  logic [13:0][7:0]      span;
  logic [LANES+1:0][7:0] smooth;

  // Mark stage (maxima found, 7 pixels kept around each pair's candidate)
  logic [PAIRS-1:0]      select;
  logic [PAIRS-1:0][6:0][7:0] mark_span;
  logic [LANES-1:0]      mark_hit;
  logic [PAIRS-1:0]      mark_select;
  logic [PAIRS-1:0][7:0] mark_intensity;
  logic        mark_valid;
  logic        mark_row_end;
  logic        mark_short;
  logic [5:0]  mark_beat;
  logic [8:0]  mark_row;

  // Sums of each lane pair
  logic [PAIRS-1:0][10:0] pair_sum0;
  logic [PAIRS-1:0][11:0] pair_sum1;
  logic [5:0]             pair_beat;
  logic [PAIRS-1:0][31:0] pair_record;

  // Register camera port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_data <= '0;
      port_valid <= 1'b0;
      port_last <= 1'b0;
      port_user <= 1'b0;
    end else begin
      port_data <= cam_tdata;
      port_valid <= cam_tvalid;
      port_last <= cam_tlast;
      port_user <= cam_tuser;
    end
  end

  // Decode beat position
  assign frame_beat = port_valid && (port_user || ev_in_frame);
  assign beat_row = port_user ? 9'd0 : row_index;
  assign beat_number = port_user ? 6'd0 : beat_index;
  assign beat_row_last = port_last || beat_number == 6'd63;
  assign beat_row_short = beat_number < 6'd31;
  assign beat_frame_last = beat_row_last && beat_row == 9'd511;
  assign beat_frame_short = !port_user && frame_short;

  // Track frames and rows
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_in_frame <= 1'b0;
      frame_short <= 1'b0;
      row_index <= '0;
      beat_index <= '0;
    end else if (frame_beat) begin
      ev_in_frame <= !beat_frame_last;
      if (beat_row_last) begin
        frame_short <= beat_frame_short || beat_row_short;
        row_index <= beat_row + 9'd1;
        beat_index <= '0;
      end else begin
        frame_short <= beat_frame_short;
        row_index <= beat_row;
        beat_index <= beat_number + 6'd1;
      end
    end
  end

  // Raise port-stage events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_beat <= 1'b0;
      ev_frame_start <= 1'b0;
      ev_row_end <= 1'b0;
      ev_row <= '0;
      ev_frame_end <= 1'b0;
      ev_frame_void <= 1'b0;
      ev_short_row <= 1'b0;
    end else begin
      ev_beat <= port_valid;
      ev_frame_start <= port_valid && port_user;
      ev_row_end <= frame_beat && beat_row_last;
      ev_row <= beat_row;
      ev_frame_end <= frame_beat && beat_frame_last;
      ev_frame_void <= (port_valid && port_user && ev_in_frame)
                       || (frame_beat && beat_frame_last && (beat_frame_short || beat_row_short));
      ev_short_row <= frame_beat && beat_row_last && beat_row_short;
    end
  end

  // Register track stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_data <= '0;
      track_valid <= 1'b0;
      track_first <= 1'b0;
      track_frame_last <= 1'b0;
      track_beat <= '0;
    end else begin
      track_data <= port_data;
      track_valid <= frame_beat;
      track_first <= beat_number == 6'd0;
      track_frame_last <= beat_frame_last;
      track_beat <= beat_number;
    end
  end

  // Pixels wait two stages: the subtract of a tuser beat must see the
  // threshold that rpe_config applies two cycles after the beat.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_data <= '0;
      delay_valid <= 1'b0;
      delay_first <= 1'b0;
      delay_last <= 1'b0;
      delay_short <= 1'b0;
      delay_frame_last <= 1'b0;
      delay_beat <= '0;
      delay_row <= '0;
      threshold_previous <= '0;
    end else begin
      delay_data <= track_data;
      delay_valid <= track_valid;
      delay_first <= track_first;
      delay_last <= ev_row_end;
      delay_short <= ev_short_row;
      delay_frame_last <= track_frame_last;
      delay_beat <= track_beat;
      delay_row <= ev_row;
      threshold_previous <= threshold;
    end
  end

  // A frame's last beat keeps the old threshold: an immediate disable
  // can change the applied settings two cycles after that beat.
  assign threshold_used = delay_frame_last ? threshold_previous : threshold;

  // Subtract background
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level <= '0;
      level_valid <= 1'b0;
      level_continues <= 1'b0;
      level_first <= 1'b0;
      level_last <= 1'b0;
      level_short <= 1'b0;
      level_beat <= '0;
      level_row <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (delay_data[8*lane +: 8] > threshold_used) begin
          level[lane] <= delay_data[8*lane +: 8] - threshold_used;
        end else begin
          level[lane] <= '0;
        end
      end
      level_valid <= delay_valid;
      level_continues <= delay_valid && !delay_first;
      level_first <= delay_first;
      level_last <= delay_last;
      level_short <= delay_short;
      level_beat <= delay_beat;
      level_row <= delay_row;
    end
  end

  // Select evaluation
  assign evaluate_next = hold_pending && !hold_last && level_valid;
  assign evaluate_flush = hold_pending && hold_last;
  assign evaluate = evaluate_next || evaluate_flush;
  assign row_cut = evaluate_next && level_first;

  // Hold beat until its successor arrives
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= '0;
      hold_tail <= '0;
      hold_pending <= 1'b0;
      hold_first <= 1'b0;
      hold_last <= 1'b0;
      hold_short <= 1'b0;
      hold_beat <= '0;
      hold_row <= '0;
    end else if (level_valid) begin
      hold <= level;
      hold_tail <= level_first ? '0 : hold[LANES-1:LANES-3];
      hold_pending <= 1'b1;
      hold_first <= level_first;
      hold_last <= level_last;
      hold_short <= level_short;
      hold_beat <= level_beat;
      hold_row <= level_row;
    end else if (evaluate) begin
      hold_pending <= 1'b0;
    end
  end

  // Assemble pixels -3 to 10 of the held beat
  always_comb begin
    span[2:0] = hold_tail;
    span[10:3] = hold;
    span[13:11] = level_continues ? level[2:0] : '0;
  end

  // Smooth pixels -1 to 8
  always_comb begin
    for (int k = 0; k < LANES + 2; k++) begin
      smooth[k] = 8'((10'(span[k+1]) + {1'b0, span[k+2], 1'b0} + 10'(span[k+3]) + 10'd2)
                     >> 2);
    end
    // Pixel -1 of a row is zero by definition. Pixel 512 needs no such
    // rule: v[511] >= (a[511] + 2) >> 2 holds for any a[510].
    if (hold_first) begin
      smooth[0] = '0;
    end
  end

  // Pick the lane of each pair that can hold a maximum
  always_comb begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      select[pair] = smooth[2*pair+2] > smooth[2*pair+1];
    end
  end

  // Find maxima and keep the pixels around each pair's candidate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_span <= '0;
      mark_hit <= '0;
      mark_select <= '0;
      mark_intensity <= '0;
      mark_valid <= 1'b0;
      mark_row_end <= 1'b0;
      mark_short <= 1'b0;
      mark_beat <= '0;
      mark_row <= '0;
    end else begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        for (int tap = 0; tap < 7; tap++) begin
          mark_span[pair][tap] <= select[pair] ? span[2*pair+tap+1] : span[2*pair+tap];
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        mark_hit[lane] <= smooth[lane+1] > smooth[lane]
                          && smooth[lane+1] >= smooth[lane+2] && smooth[lane+1] != 8'd0;
      end
      for (int pair = 0; pair < PAIRS; pair++) begin
        mark_select[pair] <= select[pair];
        mark_intensity[pair] <= select[pair] ? smooth[2*pair+2] : smooth[2*pair+1];
      end
      mark_valid <= evaluate;
      mark_row_end <= evaluate_flush || row_cut;
      mark_short <= (evaluate_flush && hold_short) || row_cut;
      mark_beat <= hold_beat;
      mark_row <= hold_row;
    end
  end

  // Sum the 7 pixels around each pair's candidate
  always_comb begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      pair_sum0[pair] = 11'(mark_span[pair][0]) + 11'(mark_span[pair][1])
                        + 11'(mark_span[pair][2]) + 11'(mark_span[pair][3])
                        + 11'(mark_span[pair][4]) + 11'(mark_span[pair][5])
                        + 11'(mark_span[pair][6]);
      pair_sum1[pair] = (12'(mark_span[pair][4]) + {3'b0, mark_span[pair][5], 1'b0}
                         + 12'(mark_span[pair][6]) + {3'b0, mark_span[pair][6], 1'b0})
                        - (12'(mark_span[pair][2]) + {3'b0, mark_span[pair][1], 1'b0}
                         + 12'(mark_span[pair][0]) + {3'b0, mark_span[pair][0], 1'b0});
    end
  end

  // Register peak records. Both lanes of a pair show the pair's record,
  // which is the record of the lane that holds the hit.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pk_valid <= 1'b0;
      pk_hit <= '0;
      pair_beat <= '0;
      pair_record <= '0;
      pk_row_end <= 1'b0;
      pk_short_row <= 1'b0;
      pk_row <= '0;
    end else begin
      pk_valid <= mark_valid;
      pk_hit <= mark_valid ? mark_hit : '0;
      pair_beat <= mark_beat;
      for (int pair = 0; pair < PAIRS; pair++) begin
        pair_record[pair] <= {mark_select[pair], mark_intensity[pair], pair_sum0[pair],
                              pair_sum1[pair]};
      end
      pk_row_end <= mark_row_end;
      pk_short_row <= mark_short;
      pk_row <= mark_row;
    end
  end

  // Show each pair's record on both its lanes
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      pk_record[lane] = {pair_beat, 2'(lane / 2), pair_record[lane/2]};
    end
  end

endmodule
