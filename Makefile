# ============================================================================
# Makefile  Build, test and sign-off targets of Seagull-DWF
# ============================================================================

NUM_CORES ?= 4
PYTHON    ?= python3
SIGNOFF   ?= signoff
export TMPDIR := /tmp

.PHONY: help model-test cases cases-check check-parameter bench bench-top \
        bench-tile mutants early ci signoff

help:
	@echo "targets: model-test cases cases-check check-parameter bench mutants"
	@echo "         tile-synth tile-floorplan tile-place tile-abstract"
	@echo "         top-synth top-floorplan top-place tile-check top-check early ci"

# ----------------------------------------------------------------------------
# Reference model and generated cases
# ----------------------------------------------------------------------------
model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/model

cases:
	$(PYTHON) model/gen_cases.py

# The committed cases must equal what the model generates now
cases-check:
	$(PYTHON) model/gen_cases.py
	mkdir -p build
	git status --porcelain -- tests/cases | tee build/cases-check.txt
	test ! -s build/cases-check.txt

# ----------------------------------------------------------------------------
# Size parameter: 4, 6 and 8 elaborate, 5 must not
# ----------------------------------------------------------------------------
check-parameter:
	$(PYTHON) scripts/check_parameter.py

# ----------------------------------------------------------------------------
# Sign-off groups that need only the sources
# ----------------------------------------------------------------------------
bench: bench-tile bench-top

bench-tile:
	$(SIGNOFF) run signoff/dwf_tile.toml --only lock,design,bench

bench-top:
	$(SIGNOFF) run signoff/dwf_top.toml --only lock,design,bench

mutants:
	$(SIGNOFF) run signoff/dwf_top.toml --only mutants

# ----------------------------------------------------------------------------
# Early constraint checks on the placed tile and the synthesised top
# ----------------------------------------------------------------------------
early: tile-place top-synth
	$(SIGNOFF) run signoff/dwf_tile.toml --early build/flow/dwf_tile/results/asap7/dwf_tile/base/3_place.odb
	$(SIGNOFF) run signoff/dwf_top.toml --early build/flow/dwf_top/results/asap7/dwf_top/base/1_2_yosys.v

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci: model-test cases-check check-parameter bench mutants tile-place tile-check early

include flow/flow.mk
