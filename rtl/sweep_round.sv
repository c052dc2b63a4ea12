// ============================================================================
// sweep_round.sv  Exact difference of two products, rounded to 16 bits
// ============================================================================

module sweep_round #(
  parameter int TAG_WIDTH = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic [TAG_WIDTH-1:0] in_tag,
  input  logic [43:0]          in_big,
  input  logic [43:0]          in_small,
  input  logic [6:0]           in_distance,
  input  logic [11:0]          in_exponent,
  output logic                 out_valid,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic [15:0]          out_mantissa,
  output logic [11:0]          out_exponent
);

  localparam int SUM_WIDTH = 89;
  localparam int PAD       = 24;
  localparam int POSITION  = $clog2(((SUM_WIDTH + PAD + 15) / 16) * 16);

  logic [87:0]                 placed;
  logic [87:0]                 aligned;
  logic [87:0]                 below;
  logic                        align_valid;
  logic [TAG_WIDTH-1:0]        align_tag;
  logic [43:0]                 align_big;
  logic [87:0]                 align_small;
  logic                        align_sticky;
  logic [11:0]                 align_exponent;

  logic [43:0]                 upper_sum;
  logic [SUM_WIDTH-1:0]        total;

  logic                        norm_valid;
  logic [TAG_WIDTH+11:0]       norm_tag;
  logic [17:0]                 norm_window;
  logic [POSITION-1:0]         norm_position;
  logic                        norm_sticky;
  logic                        norm_zero;
  logic [11:0]                 exponent_plain;
  logic [11:0]                 exponent_carry;
  logic [15:0]                 mantissa;
  logic [11:0]                 exponent;

  // Align: the small product moves right by the exponent distance, keeping 44
  // bits below the big product and a sticky bit for the rest. When bits are
  // cut off, the small product is below a quarter of the big one's last
  // unit, so the sum keeps its leading bit within one place of the big
  // product's and its rounding point stays well above the sticky bit.
  assign placed  = {in_small, 44'd0};
  assign aligned = 88'($signed(placed) >>> in_distance);
  assign below   = placed & ~(88'hFF_FFFF_FFFF_FFFF_FFFF_FFFF << in_distance);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_valid <= 1'b0;
    end else begin
      align_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      align_tag      <= in_tag;
      align_big      <= in_big;
      align_small    <= aligned;
      align_sticky   <= |below;
      align_exponent <= in_exponent - 12'd109;
    end
  end

  // Add: the big product has no bits below position 44
  // Carry select over four blocks, because the normaliser follows in the
  // same cycle.
  always_comb begin
    logic [11:0] sum_zero;
    logic [11:0] sum_one;
    logic        carry;
    carry = 1'b0;
    for (int k = 0; k < 4; k++) begin
      sum_zero = {1'b0, align_big[11 * k +: 11]} + {1'b0, align_small[44 + 11 * k +: 11]};
      sum_one  = {1'b0, align_big[11 * k +: 11]} + {1'b0, align_small[44 + 11 * k +: 11]} + 12'd1;
      upper_sum[11 * k +: 11] = carry ? sum_one[10:0] : sum_zero[10:0];
      carry = carry ? sum_one[11] : sum_zero[11];
    end
  end
  assign total     = {upper_sum, align_small[43:0], align_sticky};

  normalizer #(
    .WIDTH     (SUM_WIDTH),
    .PAD       (PAD),
    .TAG_WIDTH (TAG_WIDTH + 12)
  ) u_normalizer (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (align_valid),
    .in_value     (total),
    .in_tag       ({align_tag, align_exponent}),
    .out_valid    (norm_valid),
    .out_tag      (norm_tag),
    .out_window   (norm_window),
    .out_position (norm_position),
    .out_sticky   (norm_sticky),
    .out_zero     (norm_zero)
  );

  // Round: the sum is worth total 2^(exponent - 71), so a window at
  // position p has its bit 2 at 2^(p + exponent - 109)
  assign exponent_plain = 12'(norm_position) + norm_tag[11:0];
  assign exponent_carry = exponent_plain + 12'd1;

  round16 u_round (
    .window         (norm_window),
    .sticky         (norm_sticky),
    .zero           (norm_zero),
    .exponent_plain (exponent_plain),
    .exponent_carry (exponent_carry),
    .mantissa       (mantissa),
    .exponent       (exponent)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= norm_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (norm_valid) begin
      out_tag      <= norm_tag[TAG_WIDTH+11:12];
      out_mantissa <= mantissa;
      out_exponent <= exponent;
    end
  end

endmodule
