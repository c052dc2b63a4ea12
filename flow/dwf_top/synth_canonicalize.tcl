# ============================================================================
# synth_canonicalize.tcl  Tile instances as plain hardened blocks
# ============================================================================

# OpenROAD's Verilog reader takes no parameter on an instance of a block that
# only its Liberty and LEF describe. The tile's size is fixed by its own run.
setparam -unset MULTIPLIERS t:dwf_tile

# The distribution registers (*_dist: the reset pairs and the network's
# command registers, and the network's valid bits) have equal inputs by
# design, one copy for each tile; keep them so that synthesis does not merge
# the copies into one register that would drive every tile across the die.
# The ingress's paired link write flags are kept for the same reason that
# the arrays below are mapped: sign-off's rtl check pairs registers by name.
setattr -set keep 1 w:*_dist w:net_valid %u w:link_write_valid %u %ci1 t:\$*dff* %i

# The ingress's slot and credit arrays become flip-flops here, one name per
# element, before synthesis widens their memories and renames the rows
memory_collect
memory_map
