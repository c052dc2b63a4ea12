// ============================================================================
// mult_28x16.sv  Two-stage signed 28 x 16 multiplier
// ============================================================================

module mult_28x16 (
  input  logic               clk,
  input  logic signed [27:0] a,
  input  logic signed [15:0] b,
  output logic signed [43:0] product
);

  logic signed [35:0] low_partial;
  logic signed [35:0] high_partial;

  // Stage 1: products of the two bytes of b
  always_ff @(posedge clk) begin
    low_partial  <= a * $signed({1'b0, b[7:0]});
    high_partial <= a * $signed(b[15:8]);
  end

  // Stage 2: sum
  always_ff @(posedge clk) begin
    product <= (44'(high_partial) <<< 8) + 44'(low_partial);
  end

endmodule
