// ============================================================================
// accumulator_ring.sv  Rotating ring of twelve exact accumulators
// ============================================================================

module accumulator_ring #(
  parameter int WIDTH       = 296,
  parameter int TERM_WIDTH  = 34,
  parameter int LANES       = 1,
  parameter int INDEX_WIDTH = 4,
  localparam int LOW        = WIDTH / 2,
  localparam int HIGH       = WIDTH - LOW,
  localparam int SPACING    = 12 / LANES
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                test_enable,
  input  logic [LANES-1:0]                    in_valid,
  input  logic [LANES-1:0][TERM_WIDTH-1:0]    in_term,
  input  logic [LANES-1:0][7:0]               in_shift,
  input  logic [LANES-1:0][INDEX_WIDTH-1:0]   in_index,
  input  logic [LANES-1:0]                    in_first,
  input  logic [LANES-1:0]                    in_last,
  output logic [LANES-1:0]                    tap_valid,
  output logic [LANES-1:0][INDEX_WIDTH-1:0]   tap_index,
  output logic [LANES-1:0][WIDTH-1:0]         tap_value
);

  logic [11:0][WIDTH-1:0]             ring;
  logic [11:0][WIDTH-1:0]             ring_next;

  logic [LANES-1:0]                   term_valid;
  logic [LANES-1:0][WIDTH-1:0]        term_value;
  logic [LANES-1:0][INDEX_WIDTH-1:0]  term_index;
  logic [LANES-1:0]                   term_first;
  logic [LANES-1:0]                   term_last;

  logic [LANES-1:0]                   upper_valid;
  logic [LANES-1:0][HIGH-1:0]         upper_value;
  logic [LANES-1:0]                   upper_carry;
  logic [LANES-1:0][INDEX_WIDTH-1:0]  upper_index;
  logic [LANES-1:0]                   upper_first;
  logic [LANES-1:0]                   upper_last;

  logic [LANES-1:0][LOW-1:0]          low_addend;
  logic [LANES-1:0][HIGH-1:0]         high_addend;
  logic [LANES-1:0][LOW:0]            low_sum;
  logic [LANES-1:0][HIGH-1:0]         high_sum;
  logic [LANES-1:0][WIDTH-1:0]        shifted;

  logic                               step;
  logic                               flush;
  logic                               lane_clock_enable;
  logic                               ring_clock;
  logic                               lane_clock;
  logic                               term_clock;
  logic                               upper_clock;

  logic [LANES-1:0]                   tap_select;

  // Every lane carries a term in the same cycles. Without a term the ring
  // stands still and a pending upper half is added in place, so the last
  // value of a slice completes without waiting for the next direction.
  assign step  = term_valid[0];
  assign flush = upper_valid[0] & !step;

  // Clock gates
  assign lane_clock_enable = step | flush;

  clock_gate u_ring_gate (
    .clk_in      (clk),
    .enable      (step),
    .test_enable (test_enable),
    .clk_out     (ring_clock)
  );

  clock_gate u_lane_gate (
    .clk_in      (clk),
    .enable      (lane_clock_enable),
    .test_enable (test_enable),
    .clk_out     (lane_clock)
  );

  clock_gate u_term_gate (
    .clk_in      (clk),
    .enable      (in_valid[0]),
    .test_enable (test_enable),
    .clk_out     (term_clock)
  );

  clock_gate u_upper_gate (
    .clk_in      (clk),
    .enable      (step),
    .test_enable (test_enable),
    .clk_out     (upper_clock)
  );

  // Term shift to the direction's exponent
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      shifted[l] = WIDTH'($signed(in_term[l])) <<< in_shift[l];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_valid <= '0;
    end else begin
      term_valid <= in_valid;
    end
  end

  always_ff @(posedge term_clock) begin
    term_value <= shifted;
    term_index <= in_index;
    term_first <= in_first;
    term_last  <= in_last;
  end

  // Parallel-prefix half adder
  // Written as a Kogge-Stone tree, because the adder generated from a plain
  // sum is mapped to long carry chains at this width.
  function automatic logic [HIGH:0] prefix_add(
    input logic [HIGH-1:0] a,
    input logic [HIGH-1:0] b,
    input logic            carry_in
  );
    logic [HIGH-1:0] half_sum;
    logic [HIGH-1:0] carry_generate;
    logic [HIGH-1:0] carry_propagate;

    half_sum          = a ^ b;
    carry_generate    = a & b;
    carry_propagate   = half_sum;
    carry_generate[0] = carry_generate[0] | (carry_propagate[0] & carry_in);

    for (int d = 1; d < HIGH; d = 2 * d) begin
      carry_generate  = carry_generate | (carry_propagate & (carry_generate << d));
      carry_propagate = carry_propagate & ((carry_propagate << d) | ~({HIGH{1'b1}} << d));
    end

    return {carry_generate[HIGH-1], half_sum ^ {carry_generate[HIGH-2:0], carry_in}};
  endfunction

  // Lane adders: lower half on the way in, upper half one position later
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [HIGH:0] low_wide;
      low_addend[l]  = term_first[l] ? '0 : ring[(l * SPACING + 11) % 12][LOW-1:0];
      high_addend[l] = upper_first[l] ? '0 : ring[l * SPACING][WIDTH-1:LOW];
      low_wide       = prefix_add(HIGH'(low_addend[l]), HIGH'(term_value[l][LOW-1:0]), 1'b0);
      low_sum[l]     = low_wide[LOW:0];
      high_sum[l]    = HIGH'(prefix_add(high_addend[l], upper_value[l], upper_carry[l]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upper_valid <= '0;
    end else if (step) begin
      upper_valid <= term_valid;
    end else begin
      upper_valid <= '0;
    end
  end

  always_ff @(posedge upper_clock) begin
    for (int l = 0; l < LANES; l++) begin
      upper_value[l] <= term_value[l][WIDTH-1:LOW];
      upper_carry[l] <= low_sum[l][LOW];
      upper_index[l] <= term_index[l];
      upper_first[l] <= term_first[l];
      upper_last[l]  <= term_last[l];
    end
  end

  // Next ring contents
  always_comb begin
    for (int p = 0; p < 12; p++) begin
      ring_next[p] = step ? ring[(p + 11) % 12] : ring[p];
    end
    for (int l = 0; l < LANES; l++) begin
      if (step) begin
        ring_next[l * SPACING] = {ring[(l * SPACING + 11) % 12][WIDTH-1:LOW], low_sum[l][LOW-1:0]};
        if (upper_valid[l]) begin
          ring_next[l * SPACING + 1] = {high_sum[l], ring[l * SPACING][LOW-1:0]};
        end
      end else if (upper_valid[l]) begin
        ring_next[l * SPACING] = {high_sum[l], ring[l * SPACING][LOW-1:0]};
      end
    end
  end

  // Ring registers: lane positions also take the in-place flush
  for (genvar p = 0; p < 12; p++) begin : g_position
    logic [WIDTH-1:0] content;

    if (p % SPACING == 0) begin : g_lane
      always_ff @(posedge lane_clock) begin
        content <= ring_next[p];
      end
    end else begin : g_plain
      always_ff @(posedge ring_clock) begin
        content <= ring_next[p];
      end
    end

    assign ring[p] = content;
  end

  // Snapshot taps: the value completed in this cycle sits in the next
  // position after a step and in the lane position after a flush
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_valid <= '0;
    end else begin
      tap_valid <= upper_valid & upper_last & {LANES{step | flush}};
    end
  end

  always_ff @(posedge clk) begin
    tap_select <= {LANES{step}};
    tap_index  <= upper_index;
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      tap_value[l] = tap_select[l] ? ring[l * SPACING + 1] : ring[l * SPACING];
    end
  end

endmodule
