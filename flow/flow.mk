# ============================================================================
# flow.mk  Stages of dwf_tile and dwf_top, from synthesis to GDS
# ============================================================================
#
#   make -f flow/flow.mk tile-place top-place NUM_CORES=4
#
# Each stage is keyed by a hash of its inputs' contents and of the key of the
# stage before it, so it is redone when an input changes, never for a date.

DWF_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
BUILD     := $(DWF_ROOT)/build/flow
NUM_CORES ?= 4

# The tile's detailed route peaked at 41.4 GB on 6 threads and took 2 h 40
# min (run 011); its memory hardly follows the thread count, so it runs on
# 10 threads with no other large job beside it
ROUTE_CORES ?= 10
# The top's detailed route needs far less memory (19.5 GB at 8 threads, run
# 014) and runs on 12 threads; results repeat only at one thread count
TOP_ROUTE_CORES ?= 12
# The ECO's incremental route, at a fixed count so that it repeats exactly.
# On the top its first routing pass goes over the whole layout: 10% of it
# in 13 minutes on 4 threads (run 017), so the top's apply step runs on the
# route's 12 threads
ECO_CORES ?= 4
TOP_ECO_CORES ?= 12
PYTHON    ?= python3

# Yosys abc hangs with a long TMPDIR
export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen

SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c
.SUFFIXES:

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
design_files = $(shell cd $(DWF_ROOT) && if [ -f designs/$(1).json ]; then \
  $(PYTHON) -c 'import json,sys; print(" ".join("$(DWF_ROOT)/"+f for f in json.load(open(sys.argv[1]))["files"]))' designs/$(1).json; \
  else ls $(DWF_ROOT)/rtl/*.sv 2>/dev/null; fi)

DWF_TILE_FILES ?= $(call design_files,dwf_tile)
DWF_TOP_FILES  ?= $(call design_files,dwf_top)

# ----------------------------------------------------------------------------
# Cells kept out
# ----------------------------------------------------------------------------
# On the make command line, because the platform overwrites the variable.
# DFFHQx4 has no scan twin. Synthesis maps no scan cell or clock gate, and
# later stages may resize the SDFH flip-flops that the scan swap puts in.
DONT_USE_SYNTH := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
DONT_USE_PNR   := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQx4*

# ----------------------------------------------------------------------------
# ORFS invocation
# ----------------------------------------------------------------------------
orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(DWF_ROOT)/flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1) \
  NUM_CORES=$(NUM_CORES) \
  DWF_TILE_FILES='$(DWF_TILE_FILES)' DWF_TOP_FILES='$(DWF_TOP_FILES)'

results = $(BUILD)/$(1)/results/asap7/$(1)/base
logs    = $(BUILD)/$(1)/logs

key = $(shell (echo '$(2)'; cat $(1)) | sha256sum | cut -c1-16)

# ----------------------------------------------------------------------------
# Stage keys
# ----------------------------------------------------------------------------
FLOORPLAN_SCRIPTS := $(DWF_ROOT)/flow/floorplan.py \
  $(addprefix $(DWF_ROOT)/flow/common/,pre_floorplan.tcl post_floorplan.tcl post_macro_place.tcl scan_swap.tcl layer_rc.tcl)
PLACE_SCRIPTS := $(addprefix $(DWF_ROOT)/flow/common/,scan_stitch.tcl evacuate_blockages.tcl)

TILE_CONFIG := $(DWF_ROOT)/flow/dwf_tile/config.mk
TOP_CONFIG  := $(DWF_ROOT)/flow/dwf_top/config.mk

# Settings and hooks of the clock tree and later stages (late.mk is included
# by config.mk but keys only these stages)
CTS_SCRIPTS := $(addprefix $(DWF_ROOT)/flow/common/,post_cts.tcl scan_enable_tree.tcl split_leaves.tcl)
TILE_LATE   := $(DWF_ROOT)/flow/dwf_tile/late.mk
# The top's ECO on its routed database: the cells of near-critical setup
# paths to their SLVT twins (eco_vt.tcl), nets over the slew limit split
# (eco_slew.tcl) and a later clock for registers whose own paths can give
# up setup (eco_skew.tcl), each planned on the extracted wires and applied
# in one session (eco_slew_apply.tcl), which routes the whole top again from
# its guides (DWF_ECO_REROUTE). The tile's ECO swaps cells only: an ECO
# that changes wires needs a detailed route of the whole tile, with the
# memory of a full one (over 43 GB, run 012).
ECO_SCRIPTS := $(addprefix $(DWF_ROOT)/flow/common/,eco_vt.tcl eco_slew.tcl eco_skew.tcl eco_util.tcl eco_slew_apply.tcl)
TILE_ECO_SCRIPTS := $(addprefix $(DWF_ROOT)/flow/common/,eco_vt.tcl eco_util.tcl eco_apply.tcl)
TOP_LATE    := $(DWF_ROOT)/flow/dwf_top/late.mk

# The tile's views for the top come from its placement (early runs, CI) or
# from its finished layout: make TILE_VIEWS_FROM=6_final (4_cts, from the
# tile's clock tree, lets the top's tree be tried early). The top's netlist
# and placement depend on the tile's outline and pins, which its placement
# fixes, and its clock tree on the views' timing, so the views key the top
# from the clock tree on.
TILE_VIEWS_FROM ?= 3_place

# The top's tree balances to the tile's clock latency, which views from the
# tile's placement do not carry; run without TILE_VIEWS_FROM, a target from
# the top's tree on would write the views again from the placement (run
# 019 found them so), so it stops here instead
TOP_TREE_TARGETS := top-cts top-grt top-grt-report top-route top-eco top-finish top-final-image
ifeq ($(TILE_VIEWS_FROM),3_place)
ifneq ($(filter $(TOP_TREE_TARGETS),$(MAKECMDGOALS)),)
$(error the top's tree and later stages need TILE_VIEWS_FROM=6_final (or 4_cts for a trial))
endif
endif

TILE_SYNTH_KEY     := $(call key,$(DWF_TILE_FILES) $(TILE_CONFIG) $(DWF_ROOT)/flow/dwf_tile/flow.sdc $(DWF_ROOT)/constraints/dwf_tile.func.sdc,$(DONT_USE_SYNTH))
TILE_FLOORPLAN_KEY := $(call key,$(FLOORPLAN_SCRIPTS) $(DWF_ROOT)/flow/dwf_tile/pdn.tcl,$(TILE_SYNTH_KEY) $(DONT_USE_PNR))
TILE_PLACE_KEY     := $(call key,$(PLACE_SCRIPTS),$(TILE_FLOORPLAN_KEY))
TILE_CTS_KEY       := $(call key,$(CTS_SCRIPTS) $(DWF_ROOT)/flow/common/clone_clock_gates.tcl $(DWF_ROOT)/flow/dwf_tile/post_cts.tcl $(TILE_LATE),$(TILE_PLACE_KEY))
TILE_GRT_KEY       := $(call key,$(TILE_LATE) $(DWF_ROOT)/flow/common/pre_grt.tcl,$(TILE_CTS_KEY) grt)
TILE_ROUTE_KEY     := $(call key,$(TILE_LATE),$(TILE_GRT_KEY) route)
TILE_ECO_KEY       := $(call key,$(TILE_LATE) $(TILE_ECO_SCRIPTS),$(TILE_ROUTE_KEY) eco)
TILE_FINISH_KEY    := $(call key,$(TILE_LATE),$(TILE_ECO_KEY) finish)

ifeq ($(TILE_VIEWS_FROM),6_final)
TILE_VIEWS_STAMP := $(BUILD)/dwf_tile/stamps/finish-$(TILE_FINISH_KEY)
TILE_VIEWS_KEY   := $(TILE_FINISH_KEY)
else ifeq ($(TILE_VIEWS_FROM),4_cts)
TILE_VIEWS_STAMP := $(BUILD)/dwf_tile/stamps/cts-$(TILE_CTS_KEY)
TILE_VIEWS_KEY   := $(TILE_CTS_KEY)
else
TILE_VIEWS_STAMP := $(BUILD)/dwf_tile/stamps/place-$(TILE_PLACE_KEY)
TILE_VIEWS_KEY   := $(TILE_PLACE_KEY)
endif
TILE_ABSTRACT_KEY  := $(call key,$(DWF_ROOT)/flow/common/write_abstract.tcl,$(TILE_VIEWS_KEY) $(TILE_VIEWS_FROM) slow fast typical)

TOP_SYNTH_KEY      := $(call key,$(DWF_TOP_FILES) $(TOP_CONFIG) $(DWF_ROOT)/flow/dwf_top/flow.sdc $(DWF_ROOT)/flow/dwf_top/synth_canonicalize.tcl $(DWF_ROOT)/constraints/dwf_top.func.sdc,$(TILE_PLACE_KEY) $(DONT_USE_SYNTH))
TOP_FLOORPLAN_KEY  := $(call key,$(FLOORPLAN_SCRIPTS) $(DWF_ROOT)/flow/dwf_top/pdn.tcl,$(TOP_SYNTH_KEY) $(DONT_USE_PNR))
TOP_PLACE_KEY      := $(call key,$(PLACE_SCRIPTS) $(DWF_ROOT)/flow/dwf_top/port_registers.tcl,$(TOP_FLOORPLAN_KEY))
TOP_CTS_KEY        := $(call key,$(CTS_SCRIPTS) $(DWF_ROOT)/flow/common/pre_cts.tcl $(DWF_ROOT)/flow/common/clone_clock_gates.tcl $(addprefix $(DWF_ROOT)/flow/dwf_top/,clock_trunk.tcl clock_balance.tcl post_cts.tcl) $(TOP_LATE),$(TOP_PLACE_KEY) $(TILE_ABSTRACT_KEY))
TOP_GRT_KEY        := $(call key,$(TOP_LATE) $(DWF_ROOT)/flow/common/pre_grt.tcl $(DWF_ROOT)/flow/dwf_top/pre_grt.tcl,$(TOP_CTS_KEY) grt)
TOP_ROUTE_KEY      := $(call key,$(TOP_LATE),$(TOP_GRT_KEY) route)
TOP_ECO_KEY        := $(call key,$(TOP_LATE) $(ECO_SCRIPTS),$(TOP_ROUTE_KEY) eco vt skew reroute)
TOP_FINISH_KEY     := $(call key,$(TOP_LATE),$(TOP_ECO_KEY) finish)

stamp = $(BUILD)/$(1)/stamps/$(2)-$(3)

# An ECO reads the routed and filled 5_3_fillcell.odb in two sessions: the
# first extracts it and plans the change, the second applies the plan to the
# unextracted database and writes 5_route.odb
eco = $(call orfs,$(1)) DONT_USE_CELLS='$(DONT_USE_PNR)' NUM_CORES=$(ECO_CORES) run \
  RUN_SCRIPT=$(2) RUN_LOG_NAME_STEM=$(3)

# ----------------------------------------------------------------------------
# Stage recipe: run, log, then leave the stamp of this key alone
# ----------------------------------------------------------------------------
define stage
	@mkdir -p $(BUILD)/$(1)/stamps $(call logs,$(1))
	@rm -f $(BUILD)/$(1)/stamps/$(2)-*
	@echo "[$(1)] $(2), log in $(call logs,$(1))/$(2).log"
	$(3) > $(call logs,$(1))/$(2).log 2>&1
	@touch $@
endef

.PHONY: all tile top tile-synth tile-floorplan tile-place tile-abstract \
        tile-cts tile-grt tile-route tile-eco tile-finish \
        top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-finish \
        tile-report top-report tile-grt-report top-grt-report tile-image top-image tile-final-image top-final-image \
        tile-check top-check print-keys

all: tile top
tile: tile-place tile-report tile-image tile-abstract
top: top-place top-report top-image

# ----------------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------------
tile-synth: $(call stamp,dwf_tile,synth,$(TILE_SYNTH_KEY))
$(call stamp,dwf_tile,synth,$(TILE_SYNTH_KEY)):
	$(call stage,dwf_tile,synth,$(call orfs,dwf_tile) DONT_USE_CELLS='$(DONT_USE_SYNTH)' clean_synth synth)

tile-floorplan: $(call stamp,dwf_tile,floorplan,$(TILE_FLOORPLAN_KEY))
$(call stamp,dwf_tile,floorplan,$(TILE_FLOORPLAN_KEY)): $(call stamp,dwf_tile,synth,$(TILE_SYNTH_KEY))
	$(call stage,dwf_tile,floorplan,$(call orfs,dwf_tile) DONT_USE_CELLS='$(DONT_USE_PNR)' do-floorplan)

tile-place: $(call stamp,dwf_tile,place,$(TILE_PLACE_KEY))
$(call stamp,dwf_tile,place,$(TILE_PLACE_KEY)): $(call stamp,dwf_tile,floorplan,$(TILE_FLOORPLAN_KEY))
	$(call stage,dwf_tile,place,$(call orfs,dwf_tile) DONT_USE_CELLS='$(DONT_USE_PNR)' do-place)

tile-cts: $(call stamp,dwf_tile,cts,$(TILE_CTS_KEY))
$(call stamp,dwf_tile,cts,$(TILE_CTS_KEY)): $(call stamp,dwf_tile,place,$(TILE_PLACE_KEY))
	$(call stage,dwf_tile,cts,$(call orfs,dwf_tile) DONT_USE_CELLS='$(DONT_USE_PNR)' do-cts)

tile-grt: $(call stamp,dwf_tile,grt,$(TILE_GRT_KEY))
$(call stamp,dwf_tile,grt,$(TILE_GRT_KEY)): $(call stamp,dwf_tile,cts,$(TILE_CTS_KEY))
	$(call stage,dwf_tile,grt,$(call orfs,dwf_tile) DONT_USE_CELLS='$(DONT_USE_PNR)' do-grt)

tile-route: $(call stamp,dwf_tile,route,$(TILE_ROUTE_KEY))
$(call stamp,dwf_tile,route,$(TILE_ROUTE_KEY)): $(call stamp,dwf_tile,grt,$(TILE_GRT_KEY))
	$(call stage,dwf_tile,route,$(call orfs,dwf_tile) DONT_USE_CELLS='$(DONT_USE_PNR)' NUM_CORES=$(ROUTE_CORES) \
	  do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

tile-eco: $(call stamp,dwf_tile,eco,$(TILE_ECO_KEY))
$(call stamp,dwf_tile,eco,$(TILE_ECO_KEY)): $(call stamp,dwf_tile,route,$(TILE_ROUTE_KEY))
	$(call stage,dwf_tile,eco,( $(call eco,dwf_tile,$(DWF_ROOT)/flow/common/eco_vt.tcl,eco) && \
	  $(call orfs,dwf_tile) DONT_USE_CELLS='$(DONT_USE_PNR)' NUM_CORES=$(ECO_CORES) run \
	    RUN_SCRIPT=$(DWF_ROOT)/flow/common/eco_apply.tcl RUN_LOG_NAME_STEM=eco_apply ))

tile-finish: $(call stamp,dwf_tile,finish,$(TILE_FINISH_KEY))
$(call stamp,dwf_tile,finish,$(TILE_FINISH_KEY)): $(call stamp,dwf_tile,eco,$(TILE_ECO_KEY))
	$(call stage,dwf_tile,finish,$(call orfs,dwf_tile) DONT_USE_CELLS='$(DONT_USE_PNR)' do-finish do-gds)

tile-abstract: $(call stamp,dwf_tile,abstract,$(TILE_ABSTRACT_KEY))
$(call stamp,dwf_tile,abstract,$(TILE_ABSTRACT_KEY)): $(TILE_VIEWS_STAMP)
	$(call stage,dwf_tile,abstract,for corner in slow fast typical; do \
	  $(call orfs,dwf_tile) DONT_USE_CELLS='$(DONT_USE_PNR)' CORNERS=$$corner ABSTRACT_SOURCE=$(TILE_VIEWS_FROM) run \
	    RUN_SCRIPT=$(DWF_ROOT)/flow/common/write_abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner || exit 1; done)

# ----------------------------------------------------------------------------
# Top, on the tile's placed abstract
# ----------------------------------------------------------------------------
top-synth: $(call stamp,dwf_top,synth,$(TOP_SYNTH_KEY))
$(call stamp,dwf_top,synth,$(TOP_SYNTH_KEY)): | $(call stamp,dwf_tile,abstract,$(TILE_ABSTRACT_KEY))
	$(call stage,dwf_top,synth,$(call orfs,dwf_top) DONT_USE_CELLS='$(DONT_USE_SYNTH)' clean_synth synth)

top-floorplan: $(call stamp,dwf_top,floorplan,$(TOP_FLOORPLAN_KEY))
$(call stamp,dwf_top,floorplan,$(TOP_FLOORPLAN_KEY)): $(call stamp,dwf_top,synth,$(TOP_SYNTH_KEY))
	$(call stage,dwf_top,floorplan,$(call orfs,dwf_top) DONT_USE_CELLS='$(DONT_USE_PNR)' do-floorplan)

top-place: $(call stamp,dwf_top,place,$(TOP_PLACE_KEY))
$(call stamp,dwf_top,place,$(TOP_PLACE_KEY)): $(call stamp,dwf_top,floorplan,$(TOP_FLOORPLAN_KEY))
	$(call stage,dwf_top,place,$(call orfs,dwf_top) DONT_USE_CELLS='$(DONT_USE_PNR)' do-place)

top-cts: $(call stamp,dwf_top,cts,$(TOP_CTS_KEY))
$(call stamp,dwf_top,cts,$(TOP_CTS_KEY)): $(call stamp,dwf_top,place,$(TOP_PLACE_KEY)) $(call stamp,dwf_tile,abstract,$(TILE_ABSTRACT_KEY))
	$(call stage,dwf_top,cts,$(call orfs,dwf_top) DONT_USE_CELLS='$(DONT_USE_PNR)' do-cts)

top-grt: $(call stamp,dwf_top,grt,$(TOP_GRT_KEY))
$(call stamp,dwf_top,grt,$(TOP_GRT_KEY)): $(call stamp,dwf_top,cts,$(TOP_CTS_KEY))
	$(call stage,dwf_top,grt,$(call orfs,dwf_top) DONT_USE_CELLS='$(DONT_USE_PNR)' do-grt)

top-route: $(call stamp,dwf_top,route,$(TOP_ROUTE_KEY))
$(call stamp,dwf_top,route,$(TOP_ROUTE_KEY)): $(call stamp,dwf_top,grt,$(TOP_GRT_KEY))
	$(call stage,dwf_top,route,$(call orfs,dwf_top) DONT_USE_CELLS='$(DONT_USE_PNR)' NUM_CORES=$(TOP_ROUTE_CORES) \
	  do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

top-eco: $(call stamp,dwf_top,eco,$(TOP_ECO_KEY))
$(call stamp,dwf_top,eco,$(TOP_ECO_KEY)): $(call stamp,dwf_top,route,$(TOP_ROUTE_KEY))
	$(call stage,dwf_top,eco,( $(call eco,dwf_top,$(DWF_ROOT)/flow/common/eco_vt.tcl,eco_vt) && \
	  $(call eco,dwf_top,$(DWF_ROOT)/flow/common/eco_slew.tcl,eco) && \
	  $(call eco,dwf_top,$(DWF_ROOT)/flow/common/eco_skew.tcl,eco_skew) && \
	  $(call orfs,dwf_top) DONT_USE_CELLS='$(DONT_USE_PNR)' NUM_CORES=$(TOP_ECO_CORES) DWF_ECO_VT=1 DWF_ECO_SKEW=1 DWF_ECO_REROUTE=1 run \
	    RUN_SCRIPT=$(DWF_ROOT)/flow/common/eco_slew_apply.tcl RUN_LOG_NAME_STEM=eco_apply ))

top-finish: $(call stamp,dwf_top,finish,$(TOP_FINISH_KEY))
$(call stamp,dwf_top,finish,$(TOP_FINISH_KEY)): $(call stamp,dwf_top,eco,$(TOP_ECO_KEY))
	$(call stage,dwf_top,finish,$(call orfs,dwf_top) DONT_USE_CELLS='$(DONT_USE_PNR)' do-finish do-gds)

# ----------------------------------------------------------------------------
# Reports, pictures and the floorplan check of a placed level
# ----------------------------------------------------------------------------
report = $(call orfs,$(1)) DONT_USE_CELLS='$(DONT_USE_PNR)' run \
  RUN_SCRIPT=$(DWF_ROOT)/flow/common/report_place.tcl RUN_LOG_NAME_STEM=report_place

tile-report: tile-place
	$(call report,dwf_tile) > $(call logs,dwf_tile)/report.log 2>&1
top-report: top-place
	$(call report,dwf_top) > $(call logs,dwf_top)/report.log 2>&1

# Globally routed timing and slew under the functional constraints
grt_report = $(call orfs,$(1)) DONT_USE_CELLS='$(DONT_USE_PNR)' run \
  RUN_SCRIPT=$(DWF_ROOT)/flow/common/report_grt.tcl RUN_LOG_NAME_STEM=report_grt

tile-grt-report: tile-grt
	$(call grt_report,dwf_tile) > $(call logs,dwf_tile)/report_grt.log 2>&1
top-grt-report: top-grt
	$(call grt_report,dwf_top) > $(call logs,dwf_top)/report_grt.log 2>&1

tile-check: tile-place
	openroad -python -exit -threads 1 $(DWF_ROOT)/scripts/check_floorplan.py \
	  --config $(TILE_CONFIG) --results $(call results,dwf_tile)
top-check: top-place
	openroad -python -exit -threads 1 $(DWF_ROOT)/scripts/check_floorplan.py \
	  --config $(TOP_CONFIG) --results $(call results,dwf_top)

image = openroad -python -exit -threads 1 $(DWF_ROOT)/flow/common/dump_shapes.py \
    $(call results,$(1))/$(4).odb $(BUILD)/$(1)/$(5)_shapes.txt && \
  klayout -zz -r $(DWF_ROOT)/flow/common/save_image.py -rd shapes=$(BUILD)/$(1)/$(5)_shapes.txt \
    -rd out=$(DWF_ROOT)/doc/images/$(1)_$(5).png -rd width=$(2) -rd height=$(3)

tile-image: tile-place
	@mkdir -p $(DWF_ROOT)/doc/images
	$(call image,dwf_tile,800,1600,3_place,place)
top-image: top-place
	@mkdir -p $(DWF_ROOT)/doc/images
	$(call image,dwf_top,1600,1600,3_place,place)

tile-final-image: tile-finish
	@mkdir -p $(DWF_ROOT)/doc/images
	$(call image,dwf_tile,800,1600,6_final,final)
top-final-image: top-finish
	@mkdir -p $(DWF_ROOT)/doc/images
	$(call image,dwf_top,1600,1600,6_final,final)

# ----------------------------------------------------------------------------
# Stage keys, for reading which stamps are current
# ----------------------------------------------------------------------------
print-keys:
	@echo "tile synth $(TILE_SYNTH_KEY) floorplan $(TILE_FLOORPLAN_KEY) place $(TILE_PLACE_KEY) cts $(TILE_CTS_KEY)"
	@echo "tile grt $(TILE_GRT_KEY) route $(TILE_ROUTE_KEY) eco $(TILE_ECO_KEY) finish $(TILE_FINISH_KEY) abstract $(TILE_ABSTRACT_KEY)"
	@echo "top synth $(TOP_SYNTH_KEY) floorplan $(TOP_FLOORPLAN_KEY) place $(TOP_PLACE_KEY) cts $(TOP_CTS_KEY)"
	@echo "top grt $(TOP_GRT_KEY) route $(TOP_ROUTE_KEY) eco $(TOP_ECO_KEY) finish $(TOP_FINISH_KEY)"
