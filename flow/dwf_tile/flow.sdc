# ============================================================================
# flow.sdc  Flow constraints of the tile, functional mode with scan free
# ============================================================================

source $::env(DWF_ROOT)/constraints/dwf_tile.func.sdc

# The flow leaves scan_en free so that repair also sees the shift paths
# (hold on every scan input). Shift setup is checked at 10 ns in the shift
# mode, so the enable's own setup is not timed at the functional period.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
