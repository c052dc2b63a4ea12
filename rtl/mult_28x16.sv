// ============================================================================
// mult_28x16.sv  Two-stage signed 28 x 16 multiplier
// ============================================================================

module mult_28x16 (
  input  logic               clk,
  input  logic signed [27:0] a,
  input  logic signed [15:0] b,
  input  logic               b_increment,
  output logic signed [43:0] product
);

  logic [16:0]         digits;
  logic [8:0][43:0]    term;
  logic [1:0][43:0]    level_one [3];
  logic [1:0][43:0]    level_two [2];
  logic [1:0][43:0]    level_three;
  logic [1:0][43:0]    level_four;
  logic [43:0]         sum;
  logic [43:0]         carry;
  logic [43:0]         total;

  // Full adders over whole words, the carries one place up
  function automatic logic [1:0][43:0] compress(
    input logic [43:0] x,
    input logic [43:0] y,
    input logic [43:0] z
  );
    compress[0] = x ^ y ^ z;
    compress[1] = ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // Stage 1: radix-4 Booth rows, reduced to a sum and a carry word
  // A negative row is kept in ones' complement and its plus one goes into
  // the last term, so that stage 1 holds no carry chain. The bit below b
  // adds one to b, which lets a caller pass a negated operand as its ones'
  // complement.
  assign digits = {b, b_increment};

  always_comb begin
    term[8] = '0;
    for (int k = 0; k < 8; k++) begin
      logic        one;
      logic        two;
      logic        negative;
      logic [29:0] multiple;
      one      = digits[2 * k + 1] ^ digits[2 * k];
      two      = (digits[2 * k + 2] & !digits[2 * k + 1] & !digits[2 * k])
               | (!digits[2 * k + 2] & digits[2 * k + 1] & digits[2 * k]);
      negative = digits[2 * k + 2];
      multiple = one ? 30'(a) : (two ? (30'(a) << 1) : '0);
      multiple = multiple ^ {30{negative}};
      term[k]  = 44'($signed(multiple)) << (2 * k);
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

  // Stage 2: carry-select add over blocks of 11 bits
  always_comb begin
    logic [11:0] sum_zero;
    logic [11:0] sum_one;
    logic        block_carry;
    block_carry = 1'b0;
    for (int k = 0; k < 4; k++) begin
      sum_zero = {1'b0, sum[11 * k +: 11]} + {1'b0, carry[11 * k +: 11]};
      sum_one  = {1'b0, sum[11 * k +: 11]} + {1'b0, carry[11 * k +: 11]} + 12'd1;
      total[11 * k +: 11] = block_carry ? sum_one[10:0] : sum_zero[10:0];
      block_carry = block_carry ? sum_one[11] : sum_zero[11];
    end
  end

  always_ff @(posedge clk) begin
    product <= total;
  end

endmodule
