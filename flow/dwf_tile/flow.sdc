# ============================================================================
# flow.sdc  Flow constraints of the tile, functional mode with scan free
# ============================================================================

source $::env(DWF_ROOT)/constraints/dwf_tile.func.sdc

# The flow leaves scan_en free so that repair also sees the shift paths
# (hold on every scan input and on the enable itself). The enable changes
# only at the 10 ns scan clock; the shift mode leaves it free as well and
# times its setup and hold there, with the 5 ns port budget, so its setup is
# not timed at the functional period.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
