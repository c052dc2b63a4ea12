// ============================================================================
// round16.sv  Rounding of a normalised window to a sweep value
// ============================================================================

module round16 (
  input  logic signed [17:0] window,
  input  logic               sticky,
  input  logic               zero,
  input  logic signed [11:0] exponent_plain,
  input  logic signed [11:0] exponent_carry,
  output logic signed [15:0] mantissa,
  output logic signed [11:0] exponent
);

  logic signed [15:0] truncated;
  logic               round_up;
  logic signed [16:0] rounded;
  logic               overflow;

  // RNE at window bit 2; the window is worth (window + sticky) 2^(plain - 2)
  assign truncated = window[17:2];
  assign round_up  = window[1] & (window[0] | sticky | truncated[0]);
  assign rounded   = 17'(truncated) + 17'(round_up);

  // A mantissa of magnitude 2^15 moves to the next exponent; both exponents
  // come ready so the rounding carry only selects
  assign overflow = ((truncated == 16'sh7FFF) & round_up) | ((truncated == -16'sh8000) & !round_up);

  always_comb begin
    if (zero) begin
      mantissa = '0;
      exponent = '0;
    end else if (overflow) begin
      mantissa = rounded[16:1];
      exponent = exponent_carry;
    end else begin
      mantissa = rounded[15:0];
      exponent = exponent_plain;
    end
  end

endmodule
