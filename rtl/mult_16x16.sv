// ============================================================================
// mult_16x16.sv  Two-stage signed 16 x 16 multiplier
// ============================================================================

module mult_16x16 (
  input  logic               clk,
  input  logic signed [15:0] a,
  input  logic signed [15:0] b,
  output logic signed [31:0] product
);

  logic signed [23:0] low_partial;
  logic signed [23:0] high_partial;

  // Stage 1: products of the two bytes of b
  always_ff @(posedge clk) begin
    low_partial  <= a * $signed({1'b0, b[7:0]});
    high_partial <= a * $signed(b[15:8]);
  end

  // Stage 2: sum
  always_ff @(posedge clk) begin
    product <= (32'(high_partial) <<< 8) + 32'(low_partial);
  end

endmodule
