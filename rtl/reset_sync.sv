// ============================================================================
// reset_sync.sv  Two-stage reset synchroniser with test bypass
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic rst_n_sync;

  sync_cell u_sync (
    .clk      (clk),
    .data_in  (rst_n_in),
    .data_out (rst_n_sync)
  );

  // Scan test drives the reset straight from the pin
  assign rst_n_out = test_mode ? rst_n_in : rst_n_sync;

endmodule
