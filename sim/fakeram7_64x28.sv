// ============================================================================
// fakeram7_64x28.sv  Simulation model of the 64 x 28 SRAM macro
// ============================================================================

module fakeram7_64x28 (
  output logic [27:0] rd_out,
  input  logic [5:0]  addr_in,
  input  logic        we_in,
  input  logic [27:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [27:0] memory [0:63];

  always_ff @(posedge clk) begin
    if (ce_in && we_in)
      memory[addr_in] <= wd_in;
    if (ce_in)
      rd_out <= memory[addr_in];
  end

endmodule
