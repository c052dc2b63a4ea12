// ============================================================================
// projection.sv  Spin projection of a neighbour spinor to a half spinor
// ============================================================================

module projection (
  input  logic [23:0][14:0] spinor,
  input  logic [2:0]        direction,
  output logic [11:0][15:0] half
);

  // Phase codes: 0 is +1, 1 is -1, 2 is +i, 3 is -i
  logic [1:0][1:0] phase;
  logic [1:0][1:0] partner;

  always_comb begin
    case (direction)
      3'd0:    phase = {2'd3, 2'd3};
      3'd1:    phase = {2'd2, 2'd2};
      3'd2:    phase = {2'd1, 2'd0};
      3'd3:    phase = {2'd0, 2'd1};
      3'd4:    phase = {2'd2, 2'd3};
      3'd5:    phase = {2'd3, 2'd2};
      3'd6:    phase = {2'd1, 2'd1};
      default: phase = {2'd0, 2'd0};
    endcase
    if (direction[2]) begin
      partner = {2'd3, 2'd2};
    end else begin
      partner = {2'd2, 2'd3};
    end
  end

  // h[s][c] = psi[s][c] + f psi[p][c], part 0 real and part 1 imaginary
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int c = 0; c < 3; c++) begin
        logic signed [15:0] own_real;
        logic signed [15:0] own_imag;
        logic signed [15:0] other_real;
        logic signed [15:0] other_imag;
        own_real = 16'($signed(spinor[6 * s + 2 * c]));
        own_imag = 16'($signed(spinor[6 * s + 2 * c + 1]));
        if (partner[s] == 2'd2) begin
          other_real = 16'($signed(spinor[12 + 2 * c]));
          other_imag = 16'($signed(spinor[12 + 2 * c + 1]));
        end else begin
          other_real = 16'($signed(spinor[18 + 2 * c]));
          other_imag = 16'($signed(spinor[18 + 2 * c + 1]));
        end
        case (phase[s])
          2'd0: begin
            half[6 * s + 2 * c]     = own_real + other_real;
            half[6 * s + 2 * c + 1] = own_imag + other_imag;
          end
          2'd1: begin
            half[6 * s + 2 * c]     = own_real - other_real;
            half[6 * s + 2 * c + 1] = own_imag - other_imag;
          end
          2'd2: begin
            half[6 * s + 2 * c]     = own_real - other_imag;
            half[6 * s + 2 * c + 1] = own_imag + other_real;
          end
          default: begin
            half[6 * s + 2 * c]     = own_real + other_imag;
            half[6 * s + 2 * c + 1] = own_imag - other_real;
          end
        endcase
      end
    end
  end

endmodule
