// ============================================================================
// dwf_pkg.sv  Build-time size of the block
// ============================================================================

package dwf_pkg;

  // Real multipliers of one tile's hop unit: 4, 6 or 8
  localparam int MULTIPLIERS = 4;

endpackage
