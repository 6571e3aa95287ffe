// Host packet decoder and settings

module rpe_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        host_rst_n,
  input  logic        scan_en,

  // Host FIFO read side
  input  logic        fifo_valid,
  input  logic [32:0] fifo_data,
  output logic        fifo_read,

  // Rail activity
  input  logic        ev_frame_start_a,
  input  logic        ev_in_frame_a,
  input  logic        ev_beat_a,
  input  logic        pass_busy_a,
  input  logic        ev_frame_start_b,
  input  logic        ev_in_frame_b,
  input  logic        ev_beat_b,
  input  logic        pass_busy_b,

  // Applied rail A settings
  output logic        enable_a,
  output logic        trace_a,
  output logic [7:0]  threshold_a,
  output logic [7:0]  gate_a,
  output logic [15:0] y0_a,
  output logic [15:0] dy_a,
  output logic [15:0] z0_a,
  output logic [15:0] dz_a,
  output logic [15:0] origin_a,
  output logic [3:0]  pitch_shift_a,
  output logic [15:0] outlier_gate_a,
  output logic [15:0] columns_per_mm_a,
  output logic [15:0] crown_low_a,
  output logic [15:0] crown_high_a,
  output logic [15:0] gauge_band_a,
  output logic [15:0] gauge_design_a,

  // Previous rail A settings
  output logic [15:0] previous_y0_a,
  output logic [15:0] previous_dy_a,
  output logic [15:0] previous_z0_a,
  output logic [15:0] previous_dz_a,
  output logic [15:0] previous_origin_a,
  output logic [3:0]  previous_pitch_shift_a,
  output logic [15:0] previous_outlier_gate_a,
  output logic [15:0] previous_crown_low_a,
  output logic [15:0] previous_crown_high_a,
  output logic [15:0] previous_gauge_band_a,

  // Applied rail B settings
  output logic        enable_b,
  output logic        trace_b,
  output logic [7:0]  threshold_b,
  output logic [7:0]  gate_b,
  output logic [15:0] y0_b,
  output logic [15:0] dy_b,
  output logic [15:0] z0_b,
  output logic [15:0] dz_b,
  output logic [15:0] origin_b,
  output logic [3:0]  pitch_shift_b,
  output logic [15:0] outlier_gate_b,
  output logic [15:0] columns_per_mm_b,
  output logic [15:0] crown_low_b,
  output logic [15:0] crown_high_b,
  output logic [15:0] gauge_band_b,
  output logic [15:0] gauge_design_b,

  // Previous rail B settings
  output logic [15:0] previous_y0_b,
  output logic [15:0] previous_dy_b,
  output logic [15:0] previous_z0_b,
  output logic [15:0] previous_dz_b,
  output logic [15:0] previous_origin_b,
  output logic [3:0]  previous_pitch_shift_b,
  output logic [15:0] previous_outlier_gate_b,
  output logic [15:0] previous_crown_low_b,
  output logic [15:0] previous_crown_high_b,
  output logic [15:0] previous_gauge_band_b,

  // Pose settings
  output logic [9:0]  minimum_points,
  output logic [7:0]  open_count,
  output logic [31:0] minimum_pivot,
  output logic [31:0] measurement_noise,
  output logic [31:0] offset_noise,
  output logic [31:0] rate_noise,
  output logic [31:0] gauge_base,

  // Inertial sample
  output logic [31:0] rate_change_0,
  output logic [31:0] rate_change_1,
  output logic [31:0] rate_change_2,
  output logic [31:0] vertical_reference,

  // Design-profile loads
  output logic        load_write_a,
  output logic        load_write_b,
  output logic [8:0]  load_index,
  output logic [31:0] load_data,

  output logic [15:0] dropped_packets
);

  typedef struct packed {
    logic        enable;
    logic        trace;
    logic [7:0]  threshold;
    logic [7:0]  gate;
    logic [15:0] y0;
    logic [15:0] dy;
    logic [15:0] z0;
    logic [15:0] dz;
    logic [15:0] origin;
    logic [3:0]  pitch_shift;
    logic [15:0] outlier_gate;
    logic [15:0] columns_per_mm;
    logic [15:0] crown_low;
    logic [15:0] crown_high;
    logic [15:0] gauge_band;
    logic [15:0] gauge_design;
  } rail_settings_t;

  typedef struct packed {
    logic [15:0] y0;
    logic [15:0] dy;
    logic [15:0] z0;
    logic [15:0] dz;
    logic [15:0] origin;
    logic [3:0]  pitch_shift;
    logic [15:0] outlier_gate;
    logic [15:0] crown_low;
    logic [15:0] crown_high;
    logic [15:0] gauge_band;
  } rail_history_t;

  typedef enum logic [1:0] {
    STATE_HEADER,
    STATE_PAYLOAD,
    STATE_DISCARD
  } state_t;

  // Packet kinds; bit 0 is the rail of rail settings and loads
  typedef enum logic [2:0] {
    KIND_RAIL_A   = 3'd0,
    KIND_RAIL_B   = 3'd1,
    KIND_POSE     = 3'd2,
    KIND_INERTIAL = 3'd3,
    KIND_LOAD_A   = 3'd4,
    KIND_LOAD_B   = 3'd5
  } kind_t;

  localparam int IDLE_CYCLES   = 1500;
  localparam int STAGING_WORDS = 6;

  state_t         state;
  kind_t          kind;
  logic [8:0]     word_index;

  logic           take;
  logic           word_last;
  logic [31:0]    word;
  logic [7:0]     header_type;
  logic [15:0]    header_length;
  logic           header_known;
  kind_t          header_kind;
  logic [15:0]    expected_length;
  logic           load_accepted;
  logic           header_good;
  logic [8:0]     last_index;
  logic           at_last_index;
  logic           payload_good;
  logic           payload_bad;
  logic           drop;
  logic           packet_complete;
  logic           load_kind;
  logic           load_held;

  logic [STAGING_WORDS-1:0] staging_clock;
  logic [31:0]    staging [STAGING_WORDS];

  rail_settings_t incoming;
  logic [3:0]     incoming_pitch_raw;

  logic [1:0]     frame_start;
  logic [1:0]     in_frame;
  logic [1:0]     beat;
  logic [1:0]     pass_busy;
  logic [1:0]     pending_valid;
  logic [1:0]     pending_write;
  logic [1:0]     applied_write;
  logic [1:0]     pending_clock;
  logic [1:0]     applied_clock;
  logic [1:0]     previous_clock;
  logic [1:0]     rail_idle;
  logic [1:0]     disable_immediate;
  logic [10:0]    idle_count [2];
  rail_settings_t pending [2];
  rail_settings_t applied [2];
  rail_history_t  previous [2];

  logic           pose_clock;
  logic           inertial_clock;

  assign frame_start = {ev_frame_start_b, ev_frame_start_a};
  assign in_frame    = {ev_in_frame_b, ev_in_frame_a};
  assign beat        = {ev_beat_b, ev_beat_a};
  assign pass_busy   = {pass_busy_b, pass_busy_a};

  assign word          = fifo_data[31:0];
  assign word_last     = fifo_data[32];
  assign header_type   = word[31:24];
  assign header_length = word[15:0];

  // Decode the header
  always_comb begin
    header_known    = 1'b1;
    header_kind     = KIND_RAIL_A;
    expected_length = 16'd7;
    case (header_type)
      8'h10: begin
        header_kind     = KIND_RAIL_A;
        expected_length = 16'd7;
      end
      8'h11: begin
        header_kind     = KIND_RAIL_B;
        expected_length = 16'd7;
      end
      8'h20: begin
        header_kind     = KIND_POSE;
        expected_length = 16'd6;
      end
      8'h30: begin
        header_kind     = KIND_INERTIAL;
        expected_length = 16'd4;
      end
      8'h40: begin
        header_kind     = KIND_LOAD_A;
        expected_length = 16'd512;
      end
      8'h41: begin
        header_kind     = KIND_LOAD_B;
        expected_length = 16'd512;
      end
      default: begin
        header_known = 1'b0;
      end
    endcase
  end

  // Accept a load only while a disable of its rail is applied or pending
  always_comb begin
    load_accepted = 1'b1;
    if (header_kind[2]) begin
      load_accepted = !applied[header_kind[0]].enable
                   || (pending_valid[header_kind[0]] && !pending[header_kind[0]].enable);
    end
  end

  // Every packet has payload, so a header with tlast is malformed
  assign header_good = header_known && (header_length == expected_length) && !word_last && load_accepted;

  // Find the last payload word of the packet
  always_comb begin
    case (kind)
      KIND_RAIL_A,
      KIND_RAIL_B:   last_index = 9'd6;
      KIND_POSE:     last_index = 9'd5;
      KIND_INERTIAL: last_index = 9'd3;
      default:       last_index = 9'd511;
    endcase
  end

  assign at_last_index = (word_index == last_index);
  assign payload_good  = (word_last == at_last_index);
  assign payload_bad   = !payload_good;

  // Hold a load until the disable is applied and the second pass is over
  assign load_kind = kind[2];
  assign load_held = (state == STATE_PAYLOAD) && load_kind
                  && (applied[kind[0]].enable || pass_busy[kind[0]]);

  assign fifo_read = fifo_valid && !load_held;
  assign take      = fifo_read;

  assign drop            = take && (((state == STATE_HEADER) && !header_good)
                                 || ((state == STATE_PAYLOAD) && payload_bad));
  assign packet_complete = take && (state == STATE_PAYLOAD) && at_last_index && word_last;

  // Parse the packets; a reset of either domain restarts at a header
  always_ff @(posedge clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      state      <= STATE_HEADER;
      kind       <= KIND_RAIL_A;
      word_index <= '0;
    end else if (take) begin
      case (state)
        STATE_HEADER: begin
          kind       <= header_kind;
          word_index <= '0;
          if (header_good) begin
            state <= STATE_PAYLOAD;
          end else if (!word_last) begin
            state <= STATE_DISCARD;
          end
        end
        STATE_PAYLOAD: begin
          word_index <= word_index + 9'd1;
          if (word_last) begin
            state <= STATE_HEADER;
          end else if (at_last_index) begin
            state <= STATE_DISCARD;
          end
        end
        default: begin
          if (word_last) begin
            state <= STATE_HEADER;
          end
        end
      endcase
    end
  end

  // Count dropped packets, saturating
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_packets <= '0;
    end else if (drop && (dropped_packets != 16'hFFFF)) begin
      dropped_packets <= dropped_packets + 16'd1;
    end
  end

  // Write the profile points of an accepted load
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_write_a <= 1'b0;
      load_write_b <= 1'b0;
      load_index   <= '0;
      load_data    <= '0;
    end else begin
      load_write_a <= take && (state == STATE_PAYLOAD) && (kind == KIND_LOAD_A) && payload_good;
      load_write_b <= take && (state == STATE_PAYLOAD) && (kind == KIND_LOAD_B) && payload_good;
      load_index   <= word_index;
      load_data    <= word;
    end
  end

  // Collect the payload of settings packets; the last word comes straight from the FIFO
  for (genvar index = 0; index < STAGING_WORDS; index++) begin : g_staging
    rpe_clock_gate u_gate (
      .clk        (clk),
      .enable     (take && (state == STATE_PAYLOAD) && !load_kind && (word_index == 9'(index))),
      .test_enable(scan_en),
      .gated_clk  (staging_clock[index])
    );

    logic [31:0] stored;

    always_ff @(posedge staging_clock[index] or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= word;
      end
    end

    assign staging[index] = stored;
  end

  // Assemble rail settings, counting pitch shifts above 8 as 8
  assign incoming_pitch_raw = staging[3][19:16];

  always_comb begin
    incoming.enable         = staging[0][0];
    incoming.trace          = staging[0][1];
    incoming.threshold      = staging[0][15:8];
    incoming.gate           = staging[0][23:16];
    incoming.y0             = staging[1][15:0];
    incoming.dy             = staging[1][31:16];
    incoming.z0             = staging[2][15:0];
    incoming.dz             = staging[2][31:16];
    incoming.origin         = staging[3][15:0];
    incoming.pitch_shift    = (incoming_pitch_raw > 4'd8) ? 4'd8 : incoming_pitch_raw;
    incoming.outlier_gate   = staging[4][15:0];
    incoming.columns_per_mm = staging[4][31:16];
    incoming.crown_low      = staging[5][15:0];
    incoming.crown_high     = staging[5][31:16];
    incoming.gauge_band     = word[15:0];
    incoming.gauge_design   = word[31:16];
  end

  for (genvar rail = 0; rail < 2; rail++) begin : g_rail
    // Count the cycles since the rail's last beat
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        idle_count[rail] <= '0;
      end else if (beat[rail]) begin
        idle_count[rail] <= '0;
      end else if (idle_count[rail] != 11'(IDLE_CYCLES - 1)) begin
        idle_count[rail] <= idle_count[rail] + 11'd1;
      end
    end

    // The event lags the port by a cycle, so the count lags by one too
    assign rail_idle[rail] = (idle_count[rail] == 11'(IDLE_CYCLES - 1)) && !beat[rail];

    // Apply a pending disable at once between frames or on an idle rail
    assign disable_immediate[rail] = !pending[rail].enable && (!in_frame[rail] || rail_idle[rail]);

    assign pending_write[rail] = packet_complete && (kind == kind_t'(rail));
    assign applied_write[rail] = pending_valid[rail] && (frame_start[rail] || disable_immediate[rail]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pending_valid[rail] <= 1'b0;
      end else if (pending_write[rail]) begin
        pending_valid[rail] <= 1'b1;
      end else if (applied_write[rail]) begin
        pending_valid[rail] <= 1'b0;
      end
    end

    // Keep the latest complete packet until the rail takes it
    rpe_clock_gate u_pending_gate (
      .clk        (clk),
      .enable     (pending_write[rail]),
      .test_enable(scan_en),
      .gated_clk  (pending_clock[rail])
    );

    rail_settings_t pending_settings;

    always_ff @(posedge pending_clock[rail] or negedge rst_n) begin
      if (!rst_n) begin
        pending_settings <= '0;
      end else begin
        pending_settings <= incoming;
      end
    end

    assign pending[rail] = pending_settings;

    // Apply at the rail's frame start, or at once for a disable
    rpe_clock_gate u_applied_gate (
      .clk        (clk),
      .enable     (applied_write[rail]),
      .test_enable(scan_en),
      .gated_clk  (applied_clock[rail])
    );

    rail_settings_t applied_settings;

    always_ff @(posedge applied_clock[rail] or negedge rst_n) begin
      if (!rst_n) begin
        applied_settings <= '0;
      end else begin
        applied_settings <= pending_settings;
      end
    end

    assign applied[rail] = applied_settings;

    // Keep the settings of the frame before for its second pass, and those that a disable replaces
    rpe_clock_gate u_previous_gate (
      .clk        (clk),
      .enable     (frame_start[rail] || applied_write[rail]),
      .test_enable(scan_en),
      .gated_clk  (previous_clock[rail])
    );

    rail_history_t previous_settings;

    always_ff @(posedge previous_clock[rail] or negedge rst_n) begin
      if (!rst_n) begin
        previous_settings <= '0;
      end else begin
        previous_settings.y0           <= applied_settings.y0;
        previous_settings.dy           <= applied_settings.dy;
        previous_settings.z0           <= applied_settings.z0;
        previous_settings.dz           <= applied_settings.dz;
        previous_settings.origin       <= applied_settings.origin;
        previous_settings.pitch_shift  <= applied_settings.pitch_shift;
        previous_settings.outlier_gate <= applied_settings.outlier_gate;
        previous_settings.crown_low    <= applied_settings.crown_low;
        previous_settings.crown_high   <= applied_settings.crown_high;
        previous_settings.gauge_band   <= applied_settings.gauge_band;
      end
    end

    assign previous[rail] = previous_settings;
  end

  // Take pose settings from a complete packet
  rpe_clock_gate u_pose_gate (
    .clk        (clk),
    .enable     (packet_complete && (kind == KIND_POSE)),
    .test_enable(scan_en),
    .gated_clk  (pose_clock)
  );

  always_ff @(posedge pose_clock or negedge rst_n) begin
    if (!rst_n) begin
      minimum_points    <= '0;
      open_count        <= '0;
      minimum_pivot     <= '0;
      measurement_noise <= '0;
      offset_noise      <= '0;
      rate_noise        <= '0;
      gauge_base        <= '0;
    end else begin
      minimum_points    <= staging[0][9:0];
      open_count        <= staging[0][23:16];
      minimum_pivot     <= staging[1];
      measurement_noise <= staging[2];
      offset_noise      <= staging[3];
      rate_noise        <= staging[4];
      gauge_base        <= word;
    end
  end

  // Take the inertial sample from a complete packet
  rpe_clock_gate u_inertial_gate (
    .clk        (clk),
    .enable     (packet_complete && (kind == KIND_INERTIAL)),
    .test_enable(scan_en),
    .gated_clk  (inertial_clock)
  );

  always_ff @(posedge inertial_clock or negedge rst_n) begin
    if (!rst_n) begin
      rate_change_0      <= '0;
      rate_change_1      <= '0;
      rate_change_2      <= '0;
      vertical_reference <= '0;
    end else begin
      rate_change_0      <= staging[0];
      rate_change_1      <= staging[1];
      rate_change_2      <= staging[2];
      vertical_reference <= word;
    end
  end

  // Drive the rail ports
  assign enable_a         = applied[0].enable;
  assign trace_a          = applied[0].trace;
  assign threshold_a      = applied[0].threshold;
  assign gate_a           = applied[0].gate;
  assign y0_a             = applied[0].y0;
  assign dy_a             = applied[0].dy;
  assign z0_a             = applied[0].z0;
  assign dz_a             = applied[0].dz;
  assign origin_a         = applied[0].origin;
  assign pitch_shift_a    = applied[0].pitch_shift;
  assign outlier_gate_a   = applied[0].outlier_gate;
  assign columns_per_mm_a = applied[0].columns_per_mm;
  assign crown_low_a      = applied[0].crown_low;
  assign crown_high_a     = applied[0].crown_high;
  assign gauge_band_a     = applied[0].gauge_band;
  assign gauge_design_a   = applied[0].gauge_design;

  assign previous_y0_a           = previous[0].y0;
  assign previous_dy_a           = previous[0].dy;
  assign previous_z0_a           = previous[0].z0;
  assign previous_dz_a           = previous[0].dz;
  assign previous_origin_a       = previous[0].origin;
  assign previous_pitch_shift_a  = previous[0].pitch_shift;
  assign previous_outlier_gate_a = previous[0].outlier_gate;
  assign previous_crown_low_a    = previous[0].crown_low;
  assign previous_crown_high_a   = previous[0].crown_high;
  assign previous_gauge_band_a   = previous[0].gauge_band;

  assign enable_b         = applied[1].enable;
  assign trace_b          = applied[1].trace;
  assign threshold_b      = applied[1].threshold;
  assign gate_b           = applied[1].gate;
  assign y0_b             = applied[1].y0;
  assign dy_b             = applied[1].dy;
  assign z0_b             = applied[1].z0;
  assign dz_b             = applied[1].dz;
  assign origin_b         = applied[1].origin;
  assign pitch_shift_b    = applied[1].pitch_shift;
  assign outlier_gate_b   = applied[1].outlier_gate;
  assign columns_per_mm_b = applied[1].columns_per_mm;
  assign crown_low_b      = applied[1].crown_low;
  assign crown_high_b     = applied[1].crown_high;
  assign gauge_band_b     = applied[1].gauge_band;
  assign gauge_design_b   = applied[1].gauge_design;

  assign previous_y0_b           = previous[1].y0;
  assign previous_dy_b           = previous[1].dy;
  assign previous_z0_b           = previous[1].z0;
  assign previous_dz_b           = previous[1].dz;
  assign previous_origin_b       = previous[1].origin;
  assign previous_pitch_shift_b  = previous[1].pitch_shift;
  assign previous_outlier_gate_b = previous[1].outlier_gate;
  assign previous_crown_low_b    = previous[1].crown_low;
  assign previous_crown_high_b   = previous[1].crown_high;
  assign previous_gauge_band_b   = previous[1].gauge_band;

endmodule
