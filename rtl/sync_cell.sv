// ============================================================================
// sync_cell.sv  Two-stage synchroniser for one asynchronous bit
// ============================================================================

module sync_cell (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic stage1;
  logic stage2;

  // No reset, so the chain holds only the two flip-flops
  always_ff @(posedge clk) begin
    stage1 <= data_in;
    stage2 <= stage1;
  end

  assign data_out = stage2;

endmodule
