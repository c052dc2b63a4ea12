# ============================================================================
# config.mk  ORFS settings of the hardened tile dwf_tile
# ============================================================================

DWF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export DWF_ROOT

export DESIGN_NAME     = dwf_tile
export DESIGN_NICKNAME = dwf_tile
export PLATFORM        = asap7

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export VERILOG_FILES          = $(DWF_TILE_FILES)
export SYNTH_HDL_FRONTEND     = slang
export SDC_FILE               = $(DWF_ROOT)/flow/dwf_tile/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 943
export CORNER                 = WC
export ASAP7_USE_VT           = LVT RVT SLVT
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc -booth
export SYNTH_MEMORY_MAX_BITS  = 8192

# ----------------------------------------------------------------------------
# Corners for every later stage
# ----------------------------------------------------------------------------
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
# Only for the typical timing view of the abstract
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)
export LAYER_PARASITICS_FILE = $(DWF_ROOT)/flow/common/layer_rc.tcl
export SKIP_REPORT_METRICS   = 1

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
export DWF_UTILISATION   = 0.58
export DWF_ASPECT        = 2.0
export DWF_CORE_MARGIN   = 1.08
export DWF_PINS_SOUTH    = core_clk core_rst_n scan_en scan_in scan_out \
                           cmd_valid cmd_direction cmd_slice cmd_link_slot \
                           net_data net_valid coef_valid coef_index coef_data \
                           result_data result_valid result_ready stack_free
export DWF_PINS_WEST     = link_ce link_addr link_rdata \
                           scratch_ce scratch_we scratch_addr scratch_wdata scratch_rdata
export DWF_SRAM_PIN_SPAN = 84
export PRE_FLOORPLAN_TCL  = $(DWF_ROOT)/flow/common/pre_floorplan.tcl
export POST_FLOORPLAN_TCL = $(DWF_ROOT)/flow/common/post_floorplan.tcl
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M5
export PDN_TCL            = $(DWF_ROOT)/flow/dwf_tile/pdn.tcl

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
export DWF_SCAN_CHAINS      = core_clk core_clk
export DWF_SYNC_FIRST_STAGE = *stage1*
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DWF_ROOT)/flow/common/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY     = 0.68
export HOLD_SLACK_MARGIN = 10

# ----------------------------------------------------------------------------
# Abstract for the top
# ----------------------------------------------------------------------------
export ABSTRACT_SOURCE  = 3_place
export DWF_ABSTRACT_DIR = $(WORK_HOME)/abstract

# ----------------------------------------------------------------------------
# Clock tree and later stages
# ----------------------------------------------------------------------------
include $(DWF_ROOT)/flow/dwf_tile/late.mk
