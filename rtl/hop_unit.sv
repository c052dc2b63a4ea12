// ============================================================================
// hop_unit.sv  Spin projection, link multiply and exact accumulation
// ============================================================================

module hop_unit #(
  parameter int MULTIPLIERS = 6,
  localparam int LANES      = (MULTIPLIERS + 5) / 6
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_enable,
  input  logic          cmd_valid,
  input  logic [2:0]    cmd_direction,
  input  logic [3:0]    cmd_slice,
  input  logic [2:0]    cmd_link_slot,
  input  logic [127:0]  net_data,
  input  logic          net_valid,
  output logic          link_ce,
  output logic [7:0]    link_addr,
  input  logic [63:0]   link_rdata,
  output logic          wr_valid,
  output logic [7:0]    wr_address,
  output logic [63:0]   wr_data,
  input  logic          wr_ready,
  output logic          site_start,
  output logic          site_stack,
  output logic          stack_complete,
  output logic          completed_stack
);

  localparam int WIDTH    = 296;
  localparam int PAD      = 24;
  localparam int POSITION = $clog2(((WIDTH + PAD + 15) / 16) * 16);

  logic                     job_start;
  logic [2:0]               job_direction;
  logic [3:0]               job_slice;
  logic [7:0]               job_exponent;
  logic [11:0][15:0]        job_half;
  logic [17:0][15:0]        job_matrix;

  logic [LANES-1:0]         upper_valid;
  logic [LANES-1:0][33:0]   upper_value;
  logic [LANES-1:0][3:0]    upper_index;
  logic [LANES-1:0][2:0]    upper_direction;
  logic [LANES-1:0][3:0]    upper_slice;
  logic [LANES-1:0][7:0]    upper_exponent;

  logic [LANES-1:0]         lower_valid;
  logic [LANES-1:0][33:0]   lower_value;
  logic [LANES-1:0][3:0]    lower_index;
  logic [LANES-1:0][2:0]    lower_direction;
  logic [LANES-1:0][3:0]    lower_slice;
  logic [LANES-1:0][7:0]    lower_exponent;

  logic [1:0][LANES-1:0]            lane_valid;
  logic [1:0][LANES-1:0][33:0]      lane_term;
  logic [1:0][LANES-1:0][7:0]       lane_shift;
  logic [1:0][LANES-1:0][3:0]       lane_index;
  logic [1:0][LANES-1:0]            lane_first;
  logic [1:0][LANES-1:0]            lane_last;

  logic [1:0][LANES-1:0]            tap_valid;
  logic [1:0][LANES-1:0][3:0]       tap_index;
  logic [1:0][LANES-1:0][WIDTH-1:0] tap_value;

  logic [1:0][LANES-1:0]                snap_valid;
  logic [1:0][LANES-1:0][3:0]           snap_tag;
  logic [1:0][LANES-1:0][17:0]          snap_window;
  logic [1:0][LANES-1:0][POSITION-1:0]  snap_position;
  logic [1:0][LANES-1:0]                snap_sticky;
  logic [1:0][LANES-1:0]                snap_zero;

  logic [2*LANES-1:0]         pack_valid;
  logic [2*LANES-1:0][4:0]    pack_index;
  logic [2*LANES-1:0][17:0]   pack_window;
  logic [2*LANES-1:0][11:0]   pack_base;
  logic [2*LANES-1:0]         pack_sticky;

  logic [7:0]               finish_address;
  logic                     finish_last;
  logic                     finish_stack;
  logic                     slice_written;

  // Site and stack
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      site_stack <= 1'b1;
      site_start <= 1'b0;
    end else begin
      site_start <= cmd_valid && cmd_direction == 3'd0 && cmd_slice == 4'd0;
      if (cmd_valid && cmd_direction == 3'd0 && cmd_slice == 4'd0) begin
        site_stack <= !site_stack;
      end
    end
  end

  // Input registers and projection
  hop_input u_input (
    .clk           (clk),
    .rst_n         (rst_n),
    .cmd_valid     (cmd_valid),
    .cmd_direction (cmd_direction),
    .cmd_slice     (cmd_slice),
    .cmd_link_slot (cmd_link_slot),
    .net_data      (net_data),
    .net_valid     (net_valid),
    .link_ce       (link_ce),
    .link_addr     (link_addr),
    .link_rdata    (link_rdata),
    .job_start     (job_start),
    .job_direction (job_direction),
    .job_slice     (job_slice),
    .job_exponent  (job_exponent),
    .job_half      (job_half),
    .job_matrix    (job_matrix)
  );

  // Link multiply
  hop_multiplier #(
    .MULTIPLIERS (MULTIPLIERS)
  ) u_multiplier (
    .clk           (clk),
    .rst_n         (rst_n),
    .job_start     (job_start),
    .job_direction (job_direction),
    .job_slice     (job_slice),
    .job_exponent  (job_exponent),
    .job_half      (job_half),
    .job_matrix    (job_matrix),
    .out_valid     (upper_valid),
    .out_value     (upper_value),
    .out_index     (upper_index),
    .out_direction (upper_direction),
    .out_slice     (upper_slice),
    .out_exponent  (upper_exponent)
  );

  // Lower-half terms
  pairing_buffer #(
    .STREAMS (LANES)
  ) u_pairing (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (upper_valid),
    .in_value      (upper_value),
    .in_index      (upper_index),
    .in_direction  (upper_direction),
    .in_slice      (upper_slice),
    .in_exponent   (upper_exponent),
    .out_valid     (lower_valid),
    .out_value     (lower_value),
    .out_index     (lower_index),
    .out_direction (lower_direction),
    .out_slice     (lower_slice),
    .out_exponent  (lower_exponent)
  );

  // Stream to lane mapping: with two lanes six positions apart each direction
  // turns a ring by half, so the streams change lanes every direction
  logic [1:0]       half_turn;
  logic [1:0][2:0]  turn_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_turn  <= '0;
      turn_count <= '0;
    end else begin
      if (upper_valid[0]) begin
        turn_count[0] <= (turn_count[0] == 3'd5) ? 3'd0 : turn_count[0] + 3'd1;
        if (turn_count[0] == 3'd5) begin
          half_turn[0] <= !half_turn[0];
        end
      end
      if (lower_valid[0]) begin
        turn_count[1] <= (turn_count[1] == 3'd5) ? 3'd0 : turn_count[1] + 3'd1;
        if (turn_count[1] == 3'd5) begin
          half_turn[1] <= !half_turn[1];
        end
      end
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      int source_upper;
      int source_lower;
      source_upper = (LANES == 2 && half_turn[0]) ? 1 - l : l;
      source_lower = (LANES == 2 && half_turn[1]) ? 1 - l : l;
      lane_valid[0][l] = upper_valid[source_upper];
      lane_term[0][l]  = upper_value[source_upper];
      lane_shift[0][l] = upper_exponent[source_upper];
      lane_index[0][l] = upper_index[source_upper];
      lane_first[0][l] = (upper_direction[source_upper] == 3'd0);
      lane_last[0][l]  = (upper_direction[source_upper] == 3'd7);
      lane_valid[1][l] = lower_valid[source_lower];
      lane_term[1][l]  = lower_value[source_lower];
      lane_shift[1][l] = lower_exponent[source_lower];
      lane_index[1][l] = lower_index[source_lower];
      lane_first[1][l] = (lower_direction[source_lower] == 3'd0);
      lane_last[1][l]  = (lower_direction[source_lower] == 3'd7);
    end
  end

  // Accumulator rings, snapshots and their registers
  for (genvar r = 0; r < 2; r++) begin : g_ring
    accumulator_ring #(
      .WIDTH       (WIDTH),
      .TERM_WIDTH  (34),
      .LANES       (LANES),
      .INDEX_WIDTH (4)
    ) u_ring (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (test_enable),
      .in_valid    (lane_valid[r]),
      .in_term     (lane_term[r]),
      .in_shift    (lane_shift[r]),
      .in_index    (lane_index[r]),
      .in_first    (lane_first[r]),
      .in_last     (lane_last[r]),
      .tap_valid   (tap_valid[r]),
      .tap_index   (tap_index[r]),
      .tap_value   (tap_value[r])
    );

    for (genvar l = 0; l < LANES; l++) begin : g_lane
      normalizer #(
        .WIDTH     (WIDTH),
        .PAD       (PAD),
        .TAG_WIDTH (4)
      ) u_snapshot (
        .clk          (clk),
        .rst_n        (rst_n),
        .in_valid     (tap_valid[r][l]),
        .in_value     (tap_value[r][l]),
        .in_tag       (tap_index[r][l]),
        .out_valid    (snap_valid[r][l]),
        .out_tag      (snap_tag[r][l]),
        .out_window   (snap_window[r][l]),
        .out_position (snap_position[r][l]),
        .out_sticky   (snap_sticky[r][l]),
        .out_zero     (snap_zero[r][l])
      );

      // Ring order 4 colour + 2 spin + part to component 6 spin + 2 colour + part;
      // value = (window + sticky) 2^(position - 16 - PAD - 15)
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          pack_valid[r * LANES + l] <= 1'b0;
        end else begin
          pack_valid[r * LANES + l] <= snap_valid[r][l];
        end
      end

      always_ff @(posedge clk) begin
        if (snap_valid[r][l]) begin
          pack_index[r * LANES + l]  <= 5'(12 * r) + 5'(6 * snap_tag[r][l][1]) + 5'({snap_tag[r][l][3:2], snap_tag[r][l][0]});
          pack_window[r * LANES + l] <= snap_window[r][l];
          pack_base[r * LANES + l]   <= 12'(snap_position[r][l]) - 12'(16 + PAD + 15);
          pack_sticky[r * LANES + l] <= snap_sticky[r][l] & !snap_zero[r][l];
        end
      end
    end
  end

  // Slice being completed: address of X_s in the site's stack
  always_ff @(posedge clk) begin
    if (job_start && job_direction == 3'd7) begin
      finish_address <= (site_stack ? 8'd96 : 8'd0) + 8'(job_slice) * 8'd6;
      finish_last    <= (job_slice == 4'd15);
      finish_stack   <= site_stack;
    end
  end

  repack #(
    .INPUTS (2 * LANES),
    .BANKS  (1)
  ) u_repack (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (pack_valid),
    .in_bank    ('0),
    .in_index   (pack_index),
    .in_window  (pack_window),
    .in_base    (pack_base),
    .in_sticky  (pack_sticky),
    .in_address ({(2 * LANES){finish_address}}),
    .wr_valid   (wr_valid),
    .wr_address (wr_address),
    .wr_data    (wr_data),
    .wr_ready   (wr_ready),
    .done       (slice_written)
  );

  assign stack_complete = slice_written && finish_last;
  assign completed_stack = finish_stack;

endmodule
