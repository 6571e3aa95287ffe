// Candidate network

module rpe_candidate_net #(
  parameter int CANDIDATES = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,
  input  logic [7:0]       gate,

  input  logic             pk_valid,
  input  logic [7:0]       pk_hit,
  input  logic [7:0][39:0] pk_record,
  input  logic             pk_row_end,
  input  logic             pk_short_row,
  input  logic [8:0]       pk_row,

  input  logic             window_write,
  input  logic             window_parity,
  input  logic             window_open,
  input  logic [15:0]      window_column,

  output logic             point_valid,
  output logic [8:0]       point_row,
  output logic [31:0]      point_word
);

  // Adjacent pixels are never both maxima, so each lane pair holds at
  // most one hit and a beat gives at most PAIRS new records.
  localparam int PAIRS = 4;
  localparam int RANK_WIDTH = $clog2(CANDIDATES);
  localparam logic [3:0] LAST_RANK = 4'(CANDIDATES - 1);

  // A row end reaches the beat stage 7 cycles after the row's last beat.
  // Take enable as it stood one cycle after that beat, before an
  // immediate disable at a frame end can reach it.
  localparam int ENABLE_DELAY = 6;

  // Window entries
  logic [1:0]       entry_open;
  logic [1:0][15:0] entry_column;

  // Settings in force for the row
  logic [ENABLE_DELAY-1:0] enable_history;
  logic [7:0]       row_gate;

  // Pairs of the incoming beat
  logic [PAIRS-1:0]       pair_valid;
  logic [PAIRS-1:0][39:0] pair_record;
  logic [PAIRS-1:0][7:0]  pair_intensity;
  logic [PAIRS-1:0][1:0]  pair_ahead;

  // Beat stage (hits compacted to pairs and ranked among themselves)
  logic                   beat_valid;
  logic                   beat_row_end;
  logic                   beat_short;
  logic [8:0]             beat_row;
  logic [PAIRS-1:0]       beat_hit;
  logic [PAIRS-1:0][8:0]  beat_pixel;
  logic [PAIRS-1:0][7:0]  beat_intensity;
  logic [PAIRS-1:0][10:0] beat_sum0;
  logic [PAIRS-1:0][11:0] beat_sum1;
  logic [PAIRS-1:0][1:0]  beat_ahead;
  logic [PAIRS-1:0][3:0]  beat_rank;

  // Kept candidates, stationary in their slots, with their rank
  logic [CANDIDATES-1:0][7:0]  kept_intensity;
  logic [CANDIDATES-1:0][8:0]  kept_pixel;
  logic [CANDIDATES-1:0][10:0] kept_sum0;
  logic [CANDIDATES-1:0][11:0] kept_sum1;
  logic [CANDIDATES-1:0][RANK_WIDTH-1:0] kept_rank;
  logic             fresh;

  // Merge
  logic [CANDIDATES-1:0][RANK_WIDTH-1:0] used_rank;
  logic [CANDIDATES-1:0][PAIRS-1:0]      beaten;
  logic [CANDIDATES-1:0][PAIRS-1:0]      take;
  logic [CANDIDATES-1:0]                 written;
  logic [CANDIDATES-1:0][3:0]            kept_next_rank;
  logic [CANDIDATES-1:0][7:0]            taken_intensity;
  logic [CANDIDATES-1:0][8:0]            taken_pixel;
  logic [CANDIDATES-1:0][10:0]           taken_sum0;
  logic [CANDIDATES-1:0][11:0]           taken_sum1;
  logic [CANDIDATES-1:0][3:0]            taken_rank;

  // Gate
  logic             gate_request;
  logic             gate_search;
  logic [8:0]       gate_row;
  logic             gate_open;
  logic signed [11:0] gate_low;
  logic [10:0]      gate_high;
  logic [15:0]      row_column;
  logic [CANDIDATES-1:0] pass;
  logic [CANDIDATES-1:0] chosen;
  logic             found;
  logic [8:0]       chosen_pixel;
  logic [10:0]      chosen_sum0;
  logic [11:0]      chosen_sum1;

  // Store window entries
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_open <= 2'b11;
      entry_column <= '0;
    end else if (window_write) begin
      entry_open[window_parity] <= window_open;
      entry_column[window_parity] <= window_column;
    end
  end

  // Keep settings of the row
  // A row is gated 7 cycles after its last beat, when a tuser that cuts its
  // frame or an immediate disable may already have applied the next settings.
  // The half-width is therefore taken with the row's first beat, which comes
  // after its frame's settings apply and, in a searched row of at least 32
  // beats, before the next ones can.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_history <= '0;
      row_gate <= '0;
    end else begin
      enable_history <= {enable_history[ENABLE_DELAY-2:0], enable};
      if (beat_valid && fresh) begin
        row_gate <= gate;
      end
    end
  end

  // Pick the hit of each lane pair
  always_comb begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      pair_valid[pair] = pk_valid && (pk_hit[2*pair] || pk_hit[2*pair+1]);
      pair_record[pair] = pk_hit[2*pair+1] ? pk_record[2*pair+1] : pk_record[2*pair];
      pair_intensity[pair] = pair_valid[pair] ? pair_record[pair][30:23] : 8'd0;
    end
  end

  // Rank new records among themselves (equal intensity: lower column first)
  always_comb begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      pair_ahead[pair] = '0;
      for (int other = 0; other < PAIRS; other++) begin
        if (other < pair && pair_intensity[other] >= pair_intensity[pair]) begin
          pair_ahead[pair] = pair_ahead[pair] + 2'd1;
        end
        if (other > pair && pair_intensity[other] > pair_intensity[pair]) begin
          pair_ahead[pair] = pair_ahead[pair] + 2'd1;
        end
      end
    end
  end

  // Register compacted beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_row_end <= 1'b0;
      beat_short <= 1'b0;
      beat_row <= '0;
      beat_hit <= '0;
      beat_pixel <= '0;
      beat_intensity <= '0;
      beat_sum0 <= '0;
      beat_sum1 <= '0;
      beat_ahead <= '0;
    end else begin
      beat_valid <= pk_valid;
      beat_row_end <= pk_valid && pk_row_end;
      beat_short <= pk_short_row;
      beat_row <= pk_row;
      beat_hit <= pair_valid;
      for (int pair = 0; pair < PAIRS; pair++) begin
        beat_pixel[pair] <= pair_record[pair][39:31];
        beat_intensity[pair] <= pair_intensity[pair];
        beat_sum0[pair] <= pair_record[pair][22:12];
        beat_sum1[pair] <= pair_record[pair][11:0];
      end
      beat_ahead <= pair_ahead;
    end
  end

  // Compare new records with kept ones. A fresh row counts every slot as
  // empty (intensity 0) with rank equal to its index.
  always_comb begin
    for (int slot = 0; slot < CANDIDATES; slot++) begin
      used_rank[slot] = fresh ? RANK_WIDTH'(slot) : kept_rank[slot];
      for (int pair = 0; pair < PAIRS; pair++) begin
        if (fresh) begin
          beaten[slot][pair] = beat_hit[pair];
        end else begin
          beaten[slot][pair] = beat_intensity[pair] > kept_intensity[slot];
        end
      end
    end
  end

  // A new record with k new records ahead of it enters exactly when it
  // beats the kept record of rank CANDIDATES-1-k, and takes over its slot.
  always_comb begin
    for (int slot = 0; slot < CANDIDATES; slot++) begin
      kept_next_rank[slot] = 4'(used_rank[slot]);
      for (int pair = 0; pair < PAIRS; pair++) begin
        take[slot][pair] = beaten[slot][pair]
                           && 4'(used_rank[slot]) + 4'(beat_ahead[pair]) == LAST_RANK;
        kept_next_rank[slot] = kept_next_rank[slot] + 4'(beaten[slot][pair]);
      end
      written[slot] = |take[slot];
    end
    for (int pair = 0; pair < PAIRS; pair++) begin
      beat_rank[pair] = 4'(beat_ahead[pair]);
      for (int slot = 0; slot < CANDIDATES; slot++) begin
        beat_rank[pair] = beat_rank[pair] + 4'(!beaten[slot][pair]);
      end
    end
  end

  // Route entering records to their slots
  always_comb begin
    for (int slot = 0; slot < CANDIDATES; slot++) begin
      taken_intensity[slot] = '0;
      taken_pixel[slot] = '0;
      taken_sum0[slot] = '0;
      taken_sum1[slot] = '0;
      taken_rank[slot] = '0;
      for (int pair = 0; pair < PAIRS; pair++) begin
        taken_intensity[slot] = taken_intensity[slot]
                                | ({8{take[slot][pair]}} & beat_intensity[pair]);
        taken_pixel[slot] = taken_pixel[slot] | ({9{take[slot][pair]}} & beat_pixel[pair]);
        taken_sum0[slot] = taken_sum0[slot] | ({11{take[slot][pair]}} & beat_sum0[pair]);
        taken_sum1[slot] = taken_sum1[slot] | ({12{take[slot][pair]}} & beat_sum1[pair]);
        taken_rank[slot] = taken_rank[slot] | ({4{take[slot][pair]}} & beat_rank[pair]);
      end
    end
  end

  // Update kept candidates
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh <= 1'b1;
      kept_intensity <= '0;
      kept_pixel <= '0;
      kept_sum0 <= '0;
      kept_sum1 <= '0;
      for (int slot = 0; slot < CANDIDATES; slot++) begin
        kept_rank[slot] <= RANK_WIDTH'(slot);
      end
    end else if (beat_valid) begin
      fresh <= beat_row_end;
      for (int slot = 0; slot < CANDIDATES; slot++) begin
        if (written[slot]) begin
          kept_intensity[slot] <= taken_intensity[slot];
          kept_pixel[slot] <= taken_pixel[slot];
          kept_sum0[slot] <= taken_sum0[slot];
          kept_sum1[slot] <= taken_sum1[slot];
          kept_rank[slot] <= RANK_WIDTH'(taken_rank[slot]);
        end else begin
          if (fresh) begin
            kept_intensity[slot] <= '0;
          end
          kept_rank[slot] <= RANK_WIDTH'(kept_next_rank[slot]);
        end
      end
    end
  end

  // Latch gate bounds at the row end: x passes when
  // ceil(w/64) - G <= x <= floor(w/64) + G. The entry is read 7 cycles
  // after the row's last beat, so a write to the same parity must come
  // 8 cycles or more after that beat.
  assign row_column = entry_column[beat_row[0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_request <= 1'b0;
      gate_search <= 1'b0;
      gate_row <= '0;
      gate_open <= 1'b0;
      gate_low <= '0;
      gate_high <= '0;
    end else begin
      gate_request <= beat_row_end;
      if (beat_row_end) begin
        gate_search <= !beat_short && enable_history[ENABLE_DELAY-1];
        gate_row <= beat_row;
        gate_open <= entry_open[beat_row[0]];
        gate_low <= $signed({2'b0, row_column[15:6]})
                    + $signed({11'b0, row_column[5:0] != 6'd0})
                    - $signed({4'b0, row_gate});
        gate_high <= {1'b0, row_column[15:6]} + {3'b0, row_gate};
      end
    end
  end

  // Gate kept candidates and choose the first passing in rank order
  always_comb begin
    for (int slot = 0; slot < CANDIDATES; slot++) begin
      pass[slot] = kept_intensity[slot] != 8'd0
                   && (gate_open
                       || ($signed({3'b0, kept_pixel[slot]}) >= gate_low
                           && {2'b0, kept_pixel[slot]} <= gate_high));
    end
    for (int slot = 0; slot < CANDIDATES; slot++) begin
      chosen[slot] = pass[slot];
      for (int other = 0; other < CANDIDATES; other++) begin
        if (other != slot && pass[other] && kept_rank[other] < kept_rank[slot]) begin
          chosen[slot] = 1'b0;
        end
      end
    end
    found = |pass;
    chosen_pixel = '0;
    chosen_sum0 = '0;
    chosen_sum1 = '0;
    for (int slot = 0; slot < CANDIDATES; slot++) begin
      chosen_pixel = chosen_pixel | ({9{chosen[slot]}} & kept_pixel[slot]);
      chosen_sum0 = chosen_sum0 | ({11{chosen[slot]}} & kept_sum0[slot]);
      chosen_sum1 = chosen_sum1 | ({12{chosen[slot]}} & kept_sum1[slot]);
    end
  end

  // Divide
  rpe_centroid_div u_divider (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (gate_request && gate_search),
    .found        (found),
    .column_index (chosen_pixel),
    .sum0         (chosen_sum0),
    .sum1         (chosen_sum1),
    .row          (gate_row),
    .point_valid  (point_valid),
    .point_row    (point_row),
    .point_word   (point_word)
  );

endmodule
