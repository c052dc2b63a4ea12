# ============================================================================
# synth_canonicalize.tcl  Tile instances as plain hardened blocks
# ============================================================================

# OpenROAD's Verilog reader takes no parameter on an instance of a block that
# only its Liberty and LEF describe. The tile's size is fixed by its own run.
setparam -unset MULTIPLIERS t:dwf_tile
