# ============================================================================
# synth_canonicalize.tcl  Tile instances as plain hardened blocks
# ============================================================================

# OpenROAD's Verilog reader takes no parameter on an instance of a block that
# only its Liberty and LEF describe. The tile's size is fixed by its own run.
setparam -unset MULTIPLIERS t:dwf_tile

# The distribution registers (*_dist: the reset pairs and the network's
# command registers) have equal inputs by design, one copy for each tile;
# keep them so that synthesis does not merge the copies into one register
# that would drive every tile across the die.
setattr -set keep 1 w:*_dist %ci1 t:\$*dff* %i
