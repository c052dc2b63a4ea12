// ============================================================================
// hop_multiplier.sv  Link multiply of the half spinor by N multipliers
// ============================================================================

module hop_multiplier #(
  parameter int MULTIPLIERS = 6,
  localparam int CYCLES     = 72 / MULTIPLIERS,
  localparam int STREAMS    = (MULTIPLIERS == 8) ? 2 : 1
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      job_start,
  input  logic [2:0]                job_direction,
  input  logic [3:0]                job_slice,
  input  logic [7:0]                job_exponent,
  input  logic [11:0][15:0]         job_half,
  input  logic [17:0][15:0]         job_matrix,
  output logic [STREAMS-1:0]        out_valid,
  output logic [STREAMS-1:0][33:0]  out_value,
  output logic [STREAMS-1:0][3:0]   out_index,
  output logic [STREAMS-1:0][2:0]   out_direction,
  output logic [STREAMS-1:0][3:0]   out_slice,
  output logic [STREAMS-1:0][7:0]   out_exponent
);

  typedef struct packed {
    logic [2:0] direction;
    logic [3:0] slice;
    logic [7:0] exponent;
  } info_t;

  logic                             running;
  logic [4:0]                       count;
  logic                             issue;
  logic [4:0]                       step;
  info_t                            info;

  logic [MULTIPLIERS-1:0][15:0] operand_link;
  logic [MULTIPLIERS-1:0][15:0] operand_half;
  logic [MULTIPLIERS-1:0][31:0] product;

  logic [2:0]                       pipe_valid;
  logic [2:0][4:0]                  pipe_step;
  info_t [2:0]                      pipe_info;

  // Three-operand add: one row of full adders, then a carry select over
  // blocks of nine bits
  function automatic logic [33:0] add_three(
    input logic [33:0] x,
    input logic [33:0] y,
    input logic [33:0] z,
    input logic        carry_in
  );
    logic [35:0] partial_sum;
    logic [35:0] partial_carry;
    logic [35:0] total;
    logic [9:0]  sum_zero;
    logic [9:0]  sum_one;
    logic        carry;

    partial_sum   = 36'(x ^ y ^ z);
    partial_carry = 36'({(x & y) | (x & z) | (y & z), carry_in});
    carry         = 1'b0;

    for (int k = 0; k < 4; k++) begin
      sum_zero = {1'b0, partial_sum[9 * k +: 9]} + {1'b0, partial_carry[9 * k +: 9]};
      sum_one  = {1'b0, partial_sum[9 * k +: 9]} + {1'b0, partial_carry[9 * k +: 9]} + 10'd1;
      total[9 * k +: 9] = carry ? sum_one[8:0] : sum_zero[8:0];
      carry = carry ? sum_one[9] : sum_zero[9];
    end

    return total[33:0];
  endfunction

  // Job counter, step 0 in the job_start cycle
  assign issue = job_start | running;
  assign step  = job_start ? 5'd0 : count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      count   <= '0;
    end else if (job_start) begin
      running <= 1'b1;
      count   <= 5'd1;
    end else if (running) begin
      count <= count + 5'd1;
      if (count == 5'(CYCLES - 1)) begin
        running <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_start) begin
      info <= '{direction: job_direction, slice: job_slice, exponent: job_exponent};
    end
  end

  // Step, validity and job fields alongside the multipliers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[1:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    pipe_step[0] <= step;
    pipe_step[1] <= pipe_step[0];
    pipe_step[2] <= pipe_step[1];
    pipe_info[0] <= job_start ? '{direction: job_direction, slice: job_slice, exponent: job_exponent} : info;
    pipe_info[1] <= pipe_info[0];
    pipe_info[2] <= pipe_info[1];
  end

  for (genvar m = 0; m < MULTIPLIERS; m++) begin : g_multiplier
    mult_16x16 u_multiplier (
      .clk     (clk),
      .a       (operand_link[m]),
      .b       (operand_half[m]),
      .product (product[m])
    );
  end

  if (MULTIPLIERS == 6) begin : g_six

    // One half-spinor value a cycle: step 4a + 2s + part, six products of colour b
    logic [1:0] colour;
    logic       spin;
    logic       part;
    logic signed [33:0] sum;

    assign colour = 2'(step >> 2);
    assign spin   = step[1];
    assign part   = step[0];

    always_ff @(posedge clk) begin
      if (issue) begin
        for (int b = 0; b < 3; b++) begin
          operand_link[2 * b]     <= job_matrix[(3 * colour + b) * 2];
          operand_link[2 * b + 1] <= job_matrix[(3 * colour + b) * 2 + 1];
          operand_half[2 * b]     <= job_half[6 * spin + 2 * b + (part ? 1 : 0)];
          operand_half[2 * b + 1] <= job_half[6 * spin + 2 * b + (part ? 0 : 1)];
        end
      end
    end

    // Real part: Ur hr - Ui hi, imaginary part: Ur hi + Ui hr; one sum of
    // seven operands, with -x written as ~x + 1, so it maps to one adder tree
    logic [2:0][33:0] even_product;
    logic [2:0][33:0] odd_product;
    logic             subtract;

    assign subtract = !pipe_step[2][0];

    always_comb begin
      for (int b = 0; b < 3; b++) begin
        even_product[b] = 34'($signed(product[2 * b]));
        odd_product[b]  = 34'($signed(product[2 * b + 1])) ^ {34{subtract}};
      end
    end

    assign sum = even_product[0] + even_product[1] + even_product[2]
               + odd_product[0] + odd_product[1] + odd_product[2]
               + (subtract ? 34'd3 : 34'd0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_valid <= '0;
      end else begin
        out_valid <= pipe_valid[2];
      end
    end

    always_ff @(posedge clk) begin
      if (pipe_valid[2]) begin
        out_value[0]     <= sum;
        out_index[0]     <= pipe_step[2][3:0];
        out_direction[0] <= pipe_info[2].direction;
        out_slice[0]     <= pipe_info[2].slice;
        out_exponent[0]  <= pipe_info[2].exponent;
      end
    end

  end else begin : g_complex

    // Complex multipliers of four products each; one colour b a cycle over
    // three cycles gives both parts of one pair (a, s)
    localparam int UNITS = MULTIPLIERS / 4;

    logic [4:0]                       slot;
    logic [1:0]                       term;
    logic [UNITS-1:0][2:0]            pair;
    logic [1:0]                       pipe_term;
    logic [UNITS-1:0][2:0]            pipe_pair;
    logic [UNITS-1:0][33:0]           real_sum;
    logic [UNITS-1:0][33:0]           imag_sum;
    logic [UNITS-1:0][33:0]           real_next;
    logic [UNITS-1:0][33:0]           imag_next;
    logic [UNITS-1:0][33:0]           held_value;
    logic                             held_valid;
    info_t                            held_info;
    logic [UNITS-1:0][3:0]            held_index;

    // Slot and colour counters of the running job, both 0 in the job_start cycle
    logic [4:0] slot_count;
    logic [1:0] term_count;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_count <= '0;
        term_count <= '0;
      end else if (job_start) begin
        slot_count <= '0;
        term_count <= 2'd1;
      end else if (running) begin
        if (term_count == 2'd2) begin
          slot_count <= slot_count + 5'd1;
          term_count <= '0;
        end else begin
          term_count <= term_count + 2'd1;
        end
      end
    end

    assign slot = job_start ? 5'd0 : slot_count;
    assign term = job_start ? 2'd0 : term_count;

    // Pair order of each unit: at N = 8 unit 0 takes colour 0 and (1, 0),
    // unit 1 takes colour 2 and (1, 1), so each colour completes in one slot
    always_comb begin
      if (UNITS == 1) begin
        pair[0] = 3'(slot);
      end else begin
        pair[0] = 3'(slot);
        case (slot)
          5'd0:    pair[UNITS-1] = 3'd4;
          5'd1:    pair[UNITS-1] = 3'd5;
          default: pair[UNITS-1] = 3'd3;
        endcase
      end
    end

    always_ff @(posedge clk) begin
      if (issue) begin
        for (int u = 0; u < UNITS; u++) begin
          operand_link[4 * u]     <= job_matrix[(3 * (pair[u] >> 1) + term) * 2];
          operand_link[4 * u + 1] <= job_matrix[(3 * (pair[u] >> 1) + term) * 2 + 1];
          operand_link[4 * u + 2] <= job_matrix[(3 * (pair[u] >> 1) + term) * 2];
          operand_link[4 * u + 3] <= job_matrix[(3 * (pair[u] >> 1) + term) * 2 + 1];
          operand_half[4 * u]     <= job_half[6 * pair[u][0] + 2 * term];
          operand_half[4 * u + 1] <= job_half[6 * pair[u][0] + 2 * term + 1];
          operand_half[4 * u + 2] <= job_half[6 * pair[u][0] + 2 * term + 1];
          operand_half[4 * u + 3] <= job_half[6 * pair[u][0] + 2 * term];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (issue) begin
        pipe_term <= term;
        pipe_pair <= pair;
      end
    end

    // Pair and term of the products leaving the multipliers
    logic [1:0]            delay_term;
    logic [UNITS-1:0][2:0] delay_pair;
    logic [1:0]            product_term;
    logic [UNITS-1:0][2:0] product_pair;

    always_ff @(posedge clk) begin
      delay_term   <= pipe_term;
      delay_pair   <= pipe_pair;
      product_term <= delay_term;
      product_pair <= delay_pair;
    end

    // The difference is taken as the ones' complement plus one
    always_comb begin
      for (int u = 0; u < UNITS; u++) begin
        real_next[u] = add_three((product_term == 2'd0) ? 34'd0 : real_sum[u],
                                 34'($signed(product[4 * u])),
                                 ~34'($signed(product[4 * u + 1])),
                                 1'b1);
        imag_next[u] = add_three((product_term == 2'd0) ? 34'd0 : imag_sum[u],
                                 34'($signed(product[4 * u + 2])),
                                 34'($signed(product[4 * u + 3])),
                                 1'b0);
      end
    end

    always_ff @(posedge clk) begin
      if (pipe_valid[2]) begin
        real_sum <= real_next;
        imag_sum <= imag_next;
      end
    end

    // Real part at once, imaginary part in the next cycle
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_valid  <= '0;
        held_valid <= 1'b0;
      end else begin
        out_valid  <= {UNITS{(pipe_valid[2] && product_term == 2'd2) || held_valid}};
        held_valid <= pipe_valid[2] && product_term == 2'd2;
      end
    end

    always_ff @(posedge clk) begin
      if (pipe_valid[2] && product_term == 2'd2) begin
        for (int u = 0; u < UNITS; u++) begin
          out_value[u]     <= real_next[u];
          out_index[u]     <= {product_pair[u], 1'b0};
          out_direction[u] <= pipe_info[2].direction;
          out_slice[u]     <= pipe_info[2].slice;
          out_exponent[u]  <= pipe_info[2].exponent;
          held_value[u]    <= imag_next[u];
          held_index[u]    <= {product_pair[u], 1'b1};
        end
        held_info <= pipe_info[2];
      end else if (held_valid) begin
        for (int u = 0; u < UNITS; u++) begin
          out_value[u]     <= held_value[u];
          out_index[u]     <= held_index[u];
          out_direction[u] <= held_info.direction;
          out_slice[u]     <= held_info.slice;
          out_exponent[u]  <= held_info.exponent;
        end
      end
    end

  end

endmodule
