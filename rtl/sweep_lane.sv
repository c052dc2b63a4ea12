// ============================================================================
// sweep_lane.sv  Two coefficient products and their rounded difference
// ============================================================================

module sweep_lane #(
  parameter int TAG_WIDTH = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic [TAG_WIDTH-1:0] in_tag,
  input  logic [27:0]          in_coef_a,
  input  logic [15:0]          in_mantissa_a,
  input  logic [11:0]          in_exponent_a,
  input  logic [27:0]          in_coef_b,
  input  logic [15:0]          in_mantissa_b,
  input  logic                 in_increment_b,
  input  logic [11:0]          in_exponent_b,
  input  logic                 in_zero_b,
  output logic                 product_valid,
  output logic [TAG_WIDTH-1:0] product_tag,
  output logic [43:0]          product_b,
  output logic                 out_valid,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic [15:0]          out_mantissa,
  output logic [11:0]          out_exponent
);

  logic [43:0]          product_a;
  logic                 zero_a;
  logic                 zero_b;

  logic                 first_valid;
  logic [TAG_WIDTH-1:0] first_tag;
  logic [11:0]          first_exponent_a;
  logic [11:0]          first_exponent_b;
  logic                 first_zero_a;
  logic                 first_zero_b;

  logic [12:0]          difference;
  logic                 a_is_big;
  logic [12:0]          distance;
  logic                 small_zero;

  logic                 second_a_is_big;
  logic                 second_small_zero;
  logic [6:0]           second_distance;
  logic [11:0]          second_exponent;

  logic [43:0]          big_product;
  logic [43:0]          small_product;

  // A zero product never sets the exponent
  assign zero_a = (in_coef_a == 28'd0) || (in_mantissa_a == 16'd0);
  assign zero_b = in_zero_b || (in_coef_b == 28'd0) || (in_mantissa_b == (in_increment_b ? 16'hFFFF : 16'd0));

  mult_28x16 u_multiplier_a (
    .clk         (clk),
    .a           (in_coef_a),
    .b           (in_mantissa_a),
    .b_increment (1'b0),
    .product     (product_a)
  );

  mult_28x16 u_multiplier_b (
    .clk         (clk),
    .a           (in_coef_b),
    .b           (in_mantissa_b),
    .b_increment (in_increment_b),
    .product     (product_b)
  );

  // Multiply stage 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
    end else begin
      first_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      first_tag        <= in_tag;
      first_exponent_a <= in_exponent_a;
      first_exponent_b <= in_exponent_b;
      first_zero_a     <= zero_a;
      first_zero_b     <= zero_b;
    end
  end

  // Multiply stage 2, with the exponent comparison
  assign difference = 13'($signed(first_exponent_a)) - 13'($signed(first_exponent_b));
  assign a_is_big   = first_zero_b || (!first_zero_a && !difference[12]);
  assign distance   = a_is_big ? difference : -difference;

  // A zero product may come with no exponent at all, so its distance is 0
  assign small_zero = a_is_big ? first_zero_b : first_zero_a;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= first_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (first_valid) begin
      product_tag       <= first_tag;
      second_a_is_big   <= a_is_big;
      second_small_zero <= small_zero;
      second_distance   <= small_zero ? 7'd0 : (($signed(distance) > 13'sd88) ? 7'd88 : distance[6:0]);
      second_exponent   <= a_is_big ? first_exponent_a : first_exponent_b;
    end
  end

  // Subtract and round
  assign big_product   = second_a_is_big ? product_a : product_b;
  assign small_product = second_small_zero ? 44'd0 : (second_a_is_big ? product_b : product_a);

  sweep_round #(
    .TAG_WIDTH (TAG_WIDTH)
  ) u_round (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (product_valid),
    .in_tag       (product_tag),
    .in_big       (big_product),
    .in_small     (small_product),
    .in_distance  (second_distance),
    .in_exponent  (second_exponent),
    .out_valid    (out_valid),
    .out_tag      (out_tag),
    .out_mantissa (out_mantissa),
    .out_exponent (out_exponent)
  );

endmodule
