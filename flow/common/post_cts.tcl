# ============================================================================
# post_cts.tcl  Port budgets from the built tree, then setup and hold repair
# ============================================================================
#
# The SDC's port budgets count from the mean clock arrival at the registers
# (at_mean_arrival), which needs the tree: read the level's flow SDC again
# with the tree marked built, so that every input and output delay takes its
# -reference_pin, then repair setup and hold and legalise.

set ::clock_tree_built 1
read_sdc $::env(DWF_ROOT)/flow/$::env(DESIGN_NAME)/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
