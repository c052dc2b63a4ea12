# ============================================================================
# synth_canonicalize.tcl  Tile instances as plain hardened blocks
# ============================================================================

# OpenROAD's Verilog reader takes no parameter on an instance of a block that
# only its Liberty and LEF describe. The tile's size is fixed by its own run.
setparam -unset MULTIPLIERS t:dwf_tile

# The reset distribution registers (*_dist) have equal inputs by design, one
# pair for each tile; keep them so that synthesis does not merge the copies
# into one register that would drive every tile across the die.
setattr -set keep 1 w:*_dist %ci1 t:\$dff %i
