// ============================================================================
// scan_tb.sv  Scan shift testbench for the dwf_tile and dwf_top netlists
// ============================================================================

`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS     = `SCAN_CHAINS;
  localparam int MAX_CYCLES = 65536;
  localparam int REPORTED   = 5;

  logic              clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // ==========================================================================
  // Design in shift mode
  // ==========================================================================

  // Functional inputs are held at zero and the resets inactive. With scan_en
  // high every SDFH takes SI, so the reset values do not matter.
`ifdef SCAN_TOP
  logic [63:0] egress_data;
  logic [7:0]  ring_out_data;

  dwf_top dut (
    .core_clk       (clk),
    .core_rst_n     (1'b1),
    .ring_clk       (clk),
    .ring_rst_n     (1'b1),
    .ingress_data   (128'd0),
    .ingress_first  (1'b0),
    .ingress_valid  (1'b0),
    .ingress_ready  (),
    .egress_data    (egress_data),
    .egress_first   (),
    .egress_valid   (),
    .egress_ready   (1'b0),
    .seq_start      (1'b0),
    .seq_done       (),
    .seq_stall      (1'b0),
    .ring_in_data   (8'd0),
    .ring_in_valid  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`else
  logic [63:0] result_data;
  logic [7:0]  link_addr;
  logic [7:0]  scratch_addr;
  logic [63:0] scratch_wdata;

  dwf_tile dut (
    .core_clk      (clk),
    .core_rst_n    (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .cmd_valid     (1'b0),
    .cmd_direction (3'd0),
    .cmd_slice     (4'd0),
    .cmd_link_slot (3'd0),
    .net_data      (128'd0),
    .net_valid     (1'b0),
    .coef_valid    (1'b0),
    .coef_index    (6'd0),
    .coef_data     (28'd0),
    .link_ce       (),
    .link_addr     (link_addr),
    .link_rdata    (64'd0),
    .scratch_ce    (),
    .scratch_we    (),
    .scratch_addr  (scratch_addr),
    .scratch_wdata (scratch_wdata),
    .scratch_rdata (64'd0),
    .result_data   (result_data),
    .result_valid  (),
    .result_ready  (1'b0),
    .stack_free    ()
  );
`endif

  // ==========================================================================
  // Shift and compare
  // ==========================================================================

  // Chain table word: bit 31 check, bit 30 inverting, bits 29:0 length
  logic [31:0]       chain_table [0:CHAINS-1];
  logic [CHAINS-1:0] applied     [0:MAX_CYCLES-1];
  logic [CHAINS-1:0] observed    [0:MAX_CYCLES-1];

  string       table_file;
  int          cycles;
  real         period_ns;
  logic [31:0] random_state;
  int          length;
  logic        expected;
  int          mismatches;
  int          checked;
  int          failed_chains;

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  initial begin
    clk     = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("chains=%s", table_file) || !$value$plusargs("cycles=%d", cycles)
        || !$value$plusargs("period_ns=%f", period_ns)) begin
      $display("ERROR: +chains, +cycles and +period_ns are required");
      $finish;
    end
    if (cycles > MAX_CYCLES) begin
      $display("ERROR: %0d cycles exceed %0d", cycles, MAX_CYCLES);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++)
      chain_table[chain] = 32'hxxxxxxxx;
    $readmemh(table_file, chain_table);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_table[chain])) begin
        $display("ERROR: chain table %s has no entry for chain %0d", table_file, chain);
        $finish;
      end
    end

    // New data on every chain in every cycle, sampled before the rising edge
    random_state = 32'h2545f491;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(period_ns * 0.2);
      observed[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        random_state = xorshift(random_state);
        applied[cycle][chain] = random_state[7];
      end
      scan_in = applied[cycle];
      #(period_ns * 0.3);
      clk = 1'b1;
      #(period_ns * 0.5);
      clk = 1'b0;
    end

    // Output of a chain of length L in cycle t is its input of cycle t - L
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!chain_table[chain][31])
        continue;
      length     = int'(chain_table[chain][29:0]);
      mismatches = 0;
      checked    = 0;
      for (int cycle = length; cycle < cycles; cycle++) begin
        expected = applied[cycle - length][chain] ^ chain_table[chain][30];
        checked++;
        if (observed[cycle][chain] !== expected) begin
          mismatches++;
          if (mismatches <= REPORTED)
            $display("ERROR: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                     observed[cycle][chain], expected);
        end
      end
      if (mismatches > 0 || checked == 0)
        failed_chains++;
      $display("chain %2d  length %6d  %s  %6d bits checked  %0d mismatches", chain, length,
               chain_table[chain][30] ? "inverting" : "non-inverting", checked, mismatches);
    end

    if (failed_chains == 0)
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL: %0d chains", failed_chains);
    $finish;
  end

endmodule
