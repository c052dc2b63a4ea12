// ============================================================================
// sweep_unit.sv  Forward and backward LU sweep of one site stack
// ============================================================================

module sweep_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        start,
  input  logic        start_stack,
  input  logic        hold_reads,
  output logic        busy,
  output logic        req_valid,
  output logic        req_write,
  output logic [7:0]  req_address,
  output logic [63:0] req_wdata,
  output logic [5:0]  req_tag,
  input  logic        req_grant,
  input  logic        rd_valid,
  input  logic [5:0]  rd_tag,
  input  logic [63:0] rd_data,
  output logic        slice_written,
  output logic        slice_backward
);

  localparam logic [27:0] ONE       = 28'h400_0000;
  localparam logic [7:0]  COEF_BASE = 8'd192;
  localparam int          TAG_WIDTH = 18;

  // Sequence numbers 0 to 15 are the forward slices 0 to 15, 16 to 31 the
  // backward slices 15 down to 0; even and odd ones use separate registers

  logic                 active;
  logic [7:0]           stack_base;
  logic [5:0]           converted;

  logic [5:0]           issue_seq;
  logic [3:0]           issue_op;
  logic [2:0]           issue_word;
  logic                 issue_forward;
  logic [3:0]           issue_slice;
  logic                 issue_ready;
  logic [7:0]           issue_address;
  logic [5:0]           issue_tag;
  logic                 issue_step;

  logic [5:0][59:0]     slot_data;
  logic [5:0]           slot_valid;
  logic [5:0]           slot_pending;
  logic [1:0][3:0]      exponent_low;
  logic [1:0][3:0]      exponent_high;
  logic [1:0][27:0]     coef_a;
  logic [1:0][27:0]     coef_upper;
  logic [1:0][27:0]     coef_lower;
  logic [11:0][15:0]    y15_mantissa;
  logic [7:0]           y15_exponent;

  logic [11:0][15:0]    recursion_mantissa;
  logic [11:0][11:0]    recursion_exponent;

  logic [1:0][5:0]      lane_seq;
  logic [1:0][3:0]      lane_index;
  logic [1:0][11:0]     lane_select;
  logic [1:0][15:0]     lane_recursion_mantissa;
  logic [1:0][11:0]     lane_recursion_exponent;
  logic [15:0]          lane_y15_mantissa;
  logic [1:0][59:0]     lane_word;
  logic [1:0]           lane_issue;
  logic [1:0]           lane_forward;
  logic [1:0][3:0]      lane_slice;
  logic [1:0][2:0]      lane_slot;
  logic [1:0][15:0]     lane_mantissa;
  logic [1:0][7:0]      lane_exponent;
  logic [1:0][27:0]     lane_coef_a;
  logic [1:0][27:0]     lane_coef_b;
  logic [1:0][15:0]     lane_mantissa_b;
  logic [1:0][11:0]     lane_exponent_b;
  logic [1:0]           lane_zero_b;
  logic [1:0]           lane_increment_b;
  logic [1:0][TAG_WIDTH-1:0] lane_tag;

  logic [1:0]                 product_valid;
  logic [1:0][TAG_WIDTH-1:0]  product_tag;
  logic [1:0][43:0]           product_b;
  logic [1:0]                 result_valid;
  logic [1:0][TAG_WIDTH-1:0]  result_tag;
  logic [1:0][15:0]           result_mantissa;
  logic [1:0][11:0]           result_exponent;
  logic [1:0][5:0]            result_seq;
  logic [1:0][3:0]            result_index;
  logic [1:0][3:0]            result_slice;

  logic                 corner_in_valid;
  logic [3:0]           corner_in_index;
  logic                 corner_in_first;
  logic                 corner_in_last;
  logic                 corner_tap_valid;
  logic [3:0]           corner_tap_index;
  logic [302:0]         corner_tap_value;
  logic                 corner_norm_valid;
  logic [3:0]           corner_norm_index;
  logic [17:0]          corner_norm_window;
  logic [8:0]           corner_norm_position;
  logic                 corner_norm_sticky;
  logic                 corner_norm_zero;
  logic [11:0]          corner_exponent_plain;
  logic [11:0]          corner_exponent_carry;
  logic [15:0]          corner_mantissa_rounded;
  logic [11:0]          corner_exponent_rounded;
  logic                 corner_valid;
  logic [3:0]           corner_index;
  logic [15:0]          corner_result_mantissa;
  logic [11:0]          corner_result_exponent;

  logic [2:0]           pack_valid;
  logic [2:0]           pack_bank;
  logic [2:0][4:0]      pack_index;
  logic [2:0][17:0]     pack_window;
  logic [2:0][11:0]     pack_base;
  logic [2:0][7:0]      pack_address;
  logic                 pack_write;
  logic [7:0]           pack_write_address;
  logic [63:0]          pack_write_data;
  logic                 pack_write_ready;
  logic                 pack_done;

  function automatic logic [3:0] slice_of(input logic [5:0] seq);
    return seq[4] ? 4'(5'd31 - seq[4:0]) : seq[3:0];
  endfunction

  // Job control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active     <= 1'b0;
      stack_base <= '0;
    end else if (start && !active) begin
      active     <= 1'b1;
      stack_base <= start_stack ? 8'd96 : 8'd0;
    end else if (converted == 6'd32) begin
      active <= 1'b0;
    end
  end

  assign busy = active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      converted <= '0;
    end else if (start && !active) begin
      converted <= '0;
    end else if (pack_done) begin
      converted <= converted + 6'd1;
    end
  end

  assign slice_written  = pack_done;
  assign slice_backward = converted[4];

  // Read issue: up to three coefficient reads, then the six words of the
  // slice; operations a slice does not need are passed over at once
  function automatic logic [3:0] first_operation(input logic [5:0] seq);
    if (seq[4]) begin
      return 4'd0;
    end else if (seq[3:0] == 4'd0) begin
      return 4'd2;
    end else begin
      return 4'd1;
    end
  endfunction

  function automatic logic [3:0] next_operation(input logic [5:0] seq, input logic [3:0] operation);
    logic [3:0] slice;
    slice = slice_of(seq);
    if (operation == 4'd0 || operation == 4'd1) begin
      if (slice == 4'd15 && (seq[4] || operation == 4'd1)) begin
        return 4'd3;
      end else begin
        return operation + 4'd1;
      end
    end else begin
      return operation + 4'd1;
    end
  endfunction

  assign issue_forward = !issue_seq[4];
  assign issue_slice   = slice_of(issue_seq);

  // Words in the order 0, 1, 3, 4, 2, 5 feed both lanes from the start of a
  // slice; word 1, which holds half the exponent, still comes before word 3
  always_comb begin
    case (issue_op)
      4'd5:    issue_word = 3'd3;
      4'd6:    issue_word = 3'd4;
      4'd7:    issue_word = 3'd2;
      4'd8:    issue_word = 3'd5;
      default: issue_word = 3'(issue_op - 4'd3);
    endcase
  end

  always_comb begin
    issue_address = stack_base + 8'(issue_slice) * 8'd6 + 8'(issue_word);
    issue_tag     = {1'b1, issue_seq[0], 1'b0, issue_word};
    case (issue_op)
      4'd0: begin
        issue_address = COEF_BASE + 8'({issue_slice, 2'd3});
        issue_tag     = {1'b0, issue_seq[0], 4'd0};
      end
      4'd1: begin
        issue_address = issue_forward ? (COEF_BASE + 8'({issue_slice - 4'd1, 2'd0})) : (COEF_BASE + 8'({issue_slice, 2'd2}));
        issue_tag     = {1'b0, issue_seq[0], 4'd1};
      end
      4'd2: begin
        issue_address = issue_forward ? (COEF_BASE + 8'({issue_slice, 2'd1})) : (COEF_BASE + 8'({issue_slice, 2'd0}));
        issue_tag     = {1'b0, issue_seq[0], 4'd2};
      end
      default: begin
        if (issue_seq == 6'd16 && issue_word <= 3'd2) begin
          issue_tag[3] = 1'b1;
        end
      end
    endcase
  end

  // Backward slice 15 reads Y_15 back, so its words wait until Y_15 is
  // written. Reads also hold back while the drain waits for the port: the
  // sweep alone can keep the port busy, and the egress would starve.
  always_comb begin
    issue_ready = active && issue_seq != 6'd32 && !hold_reads;
    if (issue_op >= 4'd3) begin
      issue_ready = issue_ready && !slot_valid[issue_word] && !slot_pending[issue_word];
      issue_ready = issue_ready && (issue_seq != 6'd16 || converted >= 6'd16);
    end
  end

  assign issue_step = issue_ready && req_grant && !pack_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_seq <= 6'd32;
      issue_op  <= '0;
    end else if (start && !active) begin
      issue_seq <= '0;
      issue_op  <= first_operation(6'd0);
    end else if (issue_step) begin
      if (issue_op == 4'd8) begin
        issue_seq <= issue_seq + 6'd1;
        issue_op  <= first_operation(issue_seq + 6'd1);
      end else begin
        issue_op <= next_operation(issue_seq, issue_op);
      end
    end
  end

  // Scratch requests: repack writes first
  assign pack_write_ready = req_grant && pack_write;

  always_comb begin
    if (pack_write) begin
      req_valid   = 1'b1;
      req_write   = 1'b1;
      req_address = pack_write_address;
      req_wdata   = pack_write_data;
      req_tag     = '0;
    end else begin
      req_valid   = issue_ready;
      req_write   = 1'b0;
      req_address = issue_address;
      req_wdata   = '0;
      req_tag     = issue_tag;
    end
  end

  // Read data: tag bit 5 word, bit 4 parity, bit 3 copy of Y_15, bits 2:0 index
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid   <= '0;
      slot_pending <= '0;
    end else begin
      for (int v = 0; v < 6; v++) begin
        if (issue_step && issue_op >= 4'd3 && issue_word == 3'(v)) begin
          slot_pending[v] <= 1'b1;
        end else if (rd_valid && rd_tag[5] && rd_tag[2:0] == 3'(v)) begin
          slot_pending[v] <= 1'b0;
        end
        if (rd_valid && rd_tag[5] && rd_tag[2:0] == 3'(v)) begin
          slot_valid[v] <= 1'b1;
        end else if (lane_issue[v / 3] && lane_slot[v / 3] == 3'(v) && lane_index[v / 3][1:0] == 2'd0) begin
          slot_valid[v] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rd_valid) begin
      if (rd_tag[5]) begin
        slot_data[rd_tag[2:0]] <= rd_data[59:0];
        if (rd_tag[2:0] == 3'd0) begin
          exponent_low[rd_tag[4]] <= rd_data[63:60];
        end
        if (rd_tag[2:0] == 3'd1) begin
          exponent_high[rd_tag[4]] <= rd_data[63:60];
        end
        // Y_15 is stored as the ones' complement of the value, and the lane
        // multiplier adds the one. A full negation here would sit behind the
        // late scratch read data.
        if (rd_tag[3]) begin
          for (int j = 0; j < 4; j++) begin
            y15_mantissa[4 * rd_tag[1:0] + j] <= ~16'($signed(rd_data[15 * j +: 15]));
          end
          if (rd_tag[2:0] == 3'd0) begin
            y15_exponent[3:0] <= rd_data[63:60];
          end
          if (rd_tag[2:0] == 3'd1) begin
            y15_exponent[7:4] <= rd_data[63:60];
          end
        end
      end else begin
        case (rd_tag[1:0])
          2'd0:    coef_a[rd_tag[4]]     <= rd_data[27:0];
          2'd1:    coef_upper[rd_tag[4]] <= rd_data[27:0];
          default: coef_lower[rd_tag[4]] <= rd_data[27:0];
        endcase
      end
    end
  end

  // Component issue: the upper lane takes words 0 to 2, the lower lane words
  // 3 to 5, one component a cycle; slice n may start once slice n - 2 is
  // written. Word 1 holds half the exponent, so the upper lane starts a slice
  // only with words 0 and 1 present; the lower lane has word 1 once word 3
  // is in, since reads return in order.
  // The recursion operands are chosen by a one-hot copy of each lane's
  // component index, an AND-OR of twelve words, so that no index decode
  // stands ahead of the lane multipliers
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      lane_recursion_mantissa[l] = '0;
      lane_recursion_exponent[l] = '0;
      for (int k = 0; k < 12; k++) begin
        lane_recursion_mantissa[l] |= {16{lane_select[l][k]}} & recursion_mantissa[k];
        lane_recursion_exponent[l] |= {12{lane_select[l][k]}} & recursion_exponent[k];
      end
    end
    lane_y15_mantissa = '0;
    for (int k = 0; k < 12; k++) begin
      lane_y15_mantissa |= {16{lane_select[0][k]}} & y15_mantissa[k];
    end
  end

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      logic [5:0] seq;
      logic [1:0] parity;
      seq                = lane_seq[l];
      parity             = {1'b0, seq[0]};
      lane_forward[l]    = !seq[4];
      lane_slice[l]      = slice_of(seq);
      lane_slot[l]       = 3'(3 * l) + 3'(lane_index[l][3:2]);
      lane_issue[l]      = active && seq != 6'd32 && (seq <= converted + 6'd1);
      if (lane_index[l][1:0] == 2'd0) begin
        lane_issue[l] = lane_issue[l] && slot_valid[lane_slot[l]];
      end
      if (l == 0 && lane_index[l] == 4'd0) begin
        lane_issue[l] = lane_issue[l] && slot_valid[1];
      end
      if (lane_index[l][1:0] == 2'd0) begin
        lane_mantissa[l] = 16'($signed(slot_data[lane_slot[l]][14:0]));
      end else begin
        lane_mantissa[l] = 16'($signed(lane_word[l][15 * lane_index[l][1:0] +: 15]));
      end
      lane_exponent[l]   = {exponent_high[parity[0]], exponent_low[parity[0]]};
      lane_coef_a[l]     = lane_forward[l] ? ONE : coef_a[parity[0]];
      lane_tag[l]        = {seq, lane_index[l], lane_exponent[l]};
      if (l == 0) begin
        lane_coef_b[l]     = coef_upper[parity[0]];
        lane_mantissa_b[l] = lane_forward[l] ? lane_recursion_mantissa[l] : lane_y15_mantissa;
        lane_exponent_b[l] = lane_forward[l] ? lane_recursion_exponent[l] : 12'(y15_exponent);
        lane_zero_b[l]     = lane_forward[l] ? (lane_slice[l] == 4'd0) : (lane_slice[l] == 4'd15);
        lane_increment_b[l] = !lane_forward[l];
      end else begin
        lane_coef_b[l]     = lane_forward[l] ? ((lane_slice[l] == 4'd15) ? ONE : coef_lower[parity[0]]) : coef_lower[parity[0]];
        lane_mantissa_b[l] = lane_forward[l] ? lane_mantissa[l] : lane_recursion_mantissa[l];
        lane_exponent_b[l] = lane_forward[l] ? 12'(lane_exponent[l]) : lane_recursion_exponent[l];
        lane_zero_b[l]     = lane_forward[l] || (lane_slice[l] == 4'd15);
        lane_increment_b[l] = 1'b0;
      end
    end
  end

  // A lane takes a word out of its slot with its first component, so the
  // slot can be refilled for the next slice while the word is in use
  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      if (lane_issue[l] && lane_index[l][1:0] == 2'd0) begin
        lane_word[l] <= slot_data[lane_slot[l]];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_seq    <= {6'd32, 6'd32};
      lane_index  <= '0;
      lane_select <= {12'd1, 12'd1};
    end else if (start && !active) begin
      lane_seq    <= '0;
      lane_index  <= '0;
      lane_select <= {12'd1, 12'd1};
    end else begin
      for (int l = 0; l < 2; l++) begin
        if (lane_issue[l]) begin
          if (lane_index[l] == 4'd11) begin
            lane_index[l]  <= '0;
            lane_select[l] <= 12'd1;
            lane_seq[l]    <= lane_seq[l] + 6'd1;
          end else begin
            lane_index[l]  <= lane_index[l] + 4'd1;
            lane_select[l] <= {lane_select[l][10:0], 1'b0};
          end
        end
      end
    end
  end

  for (genvar l = 0; l < 2; l++) begin : g_lane
    sweep_lane #(
      .TAG_WIDTH (TAG_WIDTH)
    ) u_lane (
      .clk            (clk),
      .rst_n          (rst_n),
      .in_valid       (lane_issue[l]),
      .in_tag         (lane_tag[l]),
      .in_coef_a      (lane_coef_a[l]),
      .in_mantissa_a  (lane_mantissa[l]),
      .in_exponent_a  (12'(lane_exponent[l])),
      .in_coef_b      (lane_coef_b[l]),
      .in_mantissa_b  (lane_mantissa_b[l]),
      .in_increment_b (lane_increment_b[l]),
      .in_exponent_b  (lane_exponent_b[l]),
      .in_zero_b      (lane_zero_b[l]),
      .product_valid  (product_valid[l]),
      .product_tag    (product_tag[l]),
      .product_b      (product_b[l]),
      .out_valid      (result_valid[l]),
      .out_tag        (result_tag[l]),
      .out_mantissa   (result_mantissa[l]),
      .out_exponent   (result_exponent[l])
    );

    assign result_seq[l]   = result_tag[l][17:12];
    assign result_index[l] = result_tag[l][11:8];
    assign result_slice[l] = slice_of(result_seq[l]);
  end

  // Recursion values: y of the upper half forward, w of the lower half backward
  always_ff @(posedge clk) begin
    if (result_valid[0] && !result_seq[0][4]) begin
      recursion_mantissa[result_index[0]] <= -result_mantissa[0];
      recursion_exponent[result_index[0]] <= result_exponent[0];
    end else if (result_valid[1] && result_seq[1][4]) begin
      recursion_mantissa[result_index[1]] <= -result_mantissa[1];
      recursion_exponent[result_index[1]] <= result_exponent[1];
    end
  end

  // Corner sums of the lower half, forward only
  assign corner_in_valid = product_valid[1] && !product_tag[1][16];
  assign corner_in_index = product_tag[1][11:8];
  assign corner_in_first = (product_tag[1][17:12] == 6'd0);
  assign corner_in_last  = (product_tag[1][17:12] == 6'd15);

  accumulator_ring #(
    .WIDTH       (303),
    .TERM_WIDTH  (44),
    .LANES       (1),
    .INDEX_WIDTH (4)
  ) u_corner (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .in_valid    (corner_in_valid),
    .in_term     (product_b[1]),
    .in_shift    (product_tag[1][7:0]),
    .in_index    (corner_in_index),
    .in_first    (corner_in_first),
    .in_last     (corner_in_last),
    .tap_valid   (corner_tap_valid),
    .tap_index   (corner_tap_index),
    .tap_value   (corner_tap_value)
  );

  normalizer #(
    .WIDTH     (303),
    .PAD       (24),
    .TAG_WIDTH (4)
  ) u_corner_normalizer (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (corner_tap_valid),
    .in_value     (corner_tap_value),
    .in_tag       (corner_tap_index),
    .out_valid    (corner_norm_valid),
    .out_tag      (corner_norm_index),
    .out_window   (corner_norm_window),
    .out_position (corner_norm_position),
    .out_sticky   (corner_norm_sticky),
    .out_zero     (corner_norm_zero)
  );

  // The corner sum is worth sum 2^-26, so a window at position p has its
  // bit 2 at 2^(p - 64)
  assign corner_exponent_plain = 12'(corner_norm_position) - 12'd64;
  assign corner_exponent_carry = corner_exponent_plain + 12'd1;

  round16 u_corner_round (
    .window         (corner_norm_window),
    .sticky         (corner_norm_sticky),
    .zero           (corner_norm_zero),
    .exponent_plain (corner_exponent_plain),
    .exponent_carry (corner_exponent_carry),
    .mantissa       (corner_mantissa_rounded),
    .exponent       (corner_exponent_rounded)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corner_valid <= 1'b0;
    end else begin
      corner_valid <= corner_norm_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (corner_norm_valid) begin
      corner_index           <= corner_norm_index;
      corner_result_mantissa <= corner_mantissa_rounded;
      corner_result_exponent <= corner_exponent_rounded;
    end
  end

  // Repacking of Y_s and W_s; the lower results of forward slice 15 are
  // replaced by the corner values
  always_comb begin
    pack_valid[0]   = result_valid[0];
    pack_bank[0]    = result_seq[0][0];
    pack_index[0]   = 5'(result_index[0]);
    pack_window[0]  = {result_mantissa[0], 2'd0};
    pack_base[0]    = result_exponent[0] - 12'd2;
    pack_address[0] = stack_base + 8'(result_slice[0]) * 8'd6;

    pack_valid[1]   = result_valid[1] && !(result_seq[1] == 6'd15);
    pack_bank[1]    = result_seq[1][0];
    pack_index[1]   = 5'd12 + 5'(result_index[1]);
    pack_window[1]  = {result_mantissa[1], 2'd0};
    pack_base[1]    = result_exponent[1] - 12'd2;
    pack_address[1] = stack_base + 8'(result_slice[1]) * 8'd6;

    pack_valid[2]   = corner_valid;
    pack_bank[2]    = 1'b1;
    pack_index[2]   = 5'd12 + 5'(corner_index);
    pack_window[2]  = {corner_result_mantissa, 2'd0};
    pack_base[2]    = corner_result_exponent - 12'd2;
    pack_address[2] = stack_base + 8'd90;
  end

  repack #(
    .INPUTS (3),
    .BANKS  (2)
  ) u_repack (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (pack_valid),
    .in_bank    (pack_bank),
    .in_index   (pack_index),
    .in_window  (pack_window),
    .in_base    (pack_base),
    .in_sticky  ('0),
    .in_address (pack_address),
    .wr_valid   (pack_write),
    .wr_address (pack_write_address),
    .wr_data    (pack_write_data),
    .wr_ready   (pack_write_ready),
    .done       (pack_done)
  );

endmodule
