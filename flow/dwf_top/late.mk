# ============================================================================
# late.mk  Clock tree, routing and finishing settings of the top
# ============================================================================
#
# Kept apart from config.mk so that they key only the stages from the clock
# tree on (flow/flow.mk).

# Clock tree: LVT BUFx12 buffers, clock wires estimated on M5 (layer_rc.tcl);
# timing is repaired once the port budgets follow the tree (post_cts.tcl)
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(DWF_ROOT)/flow/common/post_cts.tcl
export SETUP_SLACK_MARGIN     = 5


# SRAM clock pins are hung on the register tree after it is built
export PRE_CTS_TCL      = $(DWF_ROOT)/flow/common/pre_cts.tcl
export DWF_SRAM_MASTERS = fakeram*

# The GDS takes the finished tile's own; the kit's fakeram macros ship no
# layout, so the merge lets them stay empty
export ADDITIONAL_GDS  = $(abspath $(WORK_HOME)/../dwf_tile/results/asap7/dwf_tile/base/6_final.gds)
export GDS_ALLOW_EMPTY = fakeram.*
