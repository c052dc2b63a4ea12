// ============================================================================
// mult_16x16.sv  Two-stage signed 16 x 16 multiplier
// ============================================================================

module mult_16x16 (
  input  logic               clk,
  input  logic signed [15:0] a,
  input  logic signed [15:0] b,
  output logic signed [31:0] product
);

  logic [16:0]         digits;
  logic [8:0][31:0]    term;
  logic [1:0][31:0]    level_one [3];
  logic [1:0][31:0]    level_two [2];
  logic [1:0][31:0]    level_three;
  logic [1:0][31:0]    level_four;
  logic [31:0]         sum;
  logic [31:0]         carry;
  logic [31:0]         total;

  // Full adders over whole words, the carries one place up
  function automatic logic [1:0][31:0] compress(
    input logic [31:0] x,
    input logic [31:0] y,
    input logic [31:0] z
  );
    compress[0] = x ^ y ^ z;
    compress[1] = ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // Stage 1: radix-4 Booth rows, reduced to a sum and a carry word
  // A negative row is kept in ones' complement and its plus one goes into
  // the last term, so that stage 1 holds no carry chain.
  assign digits = {b, 1'b0};

  always_comb begin
    term[8] = '0;
    for (int k = 0; k < 8; k++) begin
      logic        one;
      logic        two;
      logic        negative;
      logic [17:0] multiple;
      one      = digits[2 * k + 1] ^ digits[2 * k];
      two      = (digits[2 * k + 2] & !digits[2 * k + 1] & !digits[2 * k])
               | (!digits[2 * k + 2] & digits[2 * k + 1] & digits[2 * k]);
      negative = digits[2 * k + 2];
      multiple = one ? 18'(a) : (two ? (18'(a) << 1) : '0);
      multiple = multiple ^ {18{negative}};
      term[k]  = 32'($signed(multiple)) << (2 * k);
      term[8][2 * k] = negative;
    end
  end

  always_comb begin
    level_one[0] = compress(term[0], term[1], term[2]);
    level_one[1] = compress(term[3], term[4], term[5]);
    level_one[2] = compress(term[6], term[7], term[8]);
    level_two[0] = compress(level_one[0][0], level_one[0][1], level_one[1][0]);
    level_two[1] = compress(level_one[1][1], level_one[2][0], level_one[2][1]);
    level_three  = compress(level_two[0][0], level_two[0][1], level_two[1][0]);
    level_four   = compress(level_three[0], level_three[1], level_two[1][1]);
  end

  always_ff @(posedge clk) begin
    sum   <= level_four[0];
    carry <= level_four[1];
  end

  // Stage 2: carry-select add over blocks of 8 bits
  always_comb begin
    logic [8:0] sum_zero;
    logic [8:0] sum_one;
    logic       block_carry;
    block_carry = 1'b0;
    for (int k = 0; k < 4; k++) begin
      sum_zero = {1'b0, sum[8 * k +: 8]} + {1'b0, carry[8 * k +: 8]};
      sum_one  = {1'b0, sum[8 * k +: 8]} + {1'b0, carry[8 * k +: 8]} + 9'd1;
      total[8 * k +: 8] = block_carry ? sum_one[7:0] : sum_zero[7:0];
      block_carry = block_carry ? sum_one[8] : sum_zero[8];
    end
  end

  always_ff @(posedge clk) begin
    product <= total;
  end

endmodule
