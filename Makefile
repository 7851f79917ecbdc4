# ============================================================================
# Makefile
# Checks, synthesis, layout and sign-off of the chip
# ============================================================================

SHELL       := /bin/bash
PDK_ROOT    ?= /opt/pdk
FLOW_HOME   ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

PROJECT_DIR := $(CURDIR)
BUILD_DIR   := $(PROJECT_DIR)/build/kilsyth
SIGNOFF_OUT := $(PROJECT_DIR)/build/signoff
CONFIG      := signoff/kilsyth.toml
SIGNOFF_NAME ?= kilsyth
JOBS        ?= 4

include tools/tools.mk
include flow/flow.mk
include flow/handoff.mk
include flow/figures.mk
include flow/hold_correlation.mk
include tools/sim.mk
include tools/gate_sim.mk
include tools/bist_gate.mk
include tools/pattern.mk
include model/murphi/model.mk
include formal/formal.mk
include eco/eco1.mk
include eco/base_layers.mk
include tools/eco1_synth.mk
include tools/kilsyth_150_synth.mk
include flow/kilsyth_150.mk
include flow/mtbf.mk

.DEFAULT_GOAL := ci

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The order puts the cheap checks first, so a broken landing fails early.
.PHONY: ci
ci: lock function eco1-function g150-function unit-tests layout check-targets early equiv \
    g150-early g150-check-targets g150-equiv

.PHONY: lock
lock:
	signoff run $(CONFIG) --only lock --out $(SIGNOFF_OUT)/lock

# Bench, design rules, coverage and mutants on the RTL; open items stand in
# signoff/pending with their figures.
.PHONY: function
function:
	signoff run $(CONFIG) -j $(JOBS) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

# Constraints against the limits, on the placed database.
.PHONY: early
early: $(BUILD_DIR)/placed.def
	signoff run $(CONFIG) -j $(JOBS) --early $(BUILD_DIR)/placed.def --out $(SIGNOFF_OUT)/early

# ----------------------------------------------------------------------------
# Unit benches
# ----------------------------------------------------------------------------

.PHONY: unit-tests
unit-tests: unit-ports unit-alloc unit-engine unit-bist reset-x-rtl bench-random proof

# ----------------------------------------------------------------------------
# Sign-off of the whole chip, outside continuous integration
# ----------------------------------------------------------------------------

# The command judges the routed chip in every mode. The project's own checks
# follow it whatever its verdict: the scan flush, the four-state reset and the
# self-test with injected faults on the routed netlist, the replays of the
# tester's self-test pattern, the floorplan and scan targets, and the current
# density of the grid from the run's own currents. The hand-off views are
# written from the same routed database. Metal revision 1 and the 150 MHz
# grade are then judged on their own databases in the same way.
.PHONY: signoff signoff-run own-checks
signoff: route layout handoff eco1-layout eco1-synth eco1-handoff g150-layout g150-handoff
	$(MAKE) --no-print-directory -k signoff-run own-checks eco1-signoff-run eco1-own-checks \
	  g150-signoff-run g150-own-checks

# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves
# the main figures.
SIGNOFF_ARGS ?=

signoff-run:
	signoff run $(CONFIG) -j $(JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/kilsyth

own-checks: scan-shift reset-x bist-gate pattern check-targets check-clock-targets check-bond-map check-current

# ----------------------------------------------------------------------------
# Current density of the grid
# ----------------------------------------------------------------------------

KIT_LEF_DIR  = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
SRAM_LEF_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
GRID_LEFS    = $(KIT_LEF_DIR)/sg13g2_tech.lef $(KIT_LEF_DIR)/sg13g2_stdcell.lef \
               $(KIT_LEF_DIR)/sg13g2_io.lef $(KIT_LEF_DIR)/bondpad_70x70.lef \
               $(foreach macro,$(MACROS),$(SRAM_LEF_DIR)/$(macro).lef)
CURRENT_FAULTS = "over limit: VDD Metal1" "over limit: VDD TopVia1" "no shape" \
                 "no via" "no limit" "unparsed" "cannot read"

# The currents are those of the last whole sign-off run, which read the same
# final.def.
.PHONY: check-current check-current-broken
check-current: check-current-broken
	$(PYTHON) $(PROJECT_DIR)/scripts/check_current_density.py \
	  --def $(BUILD_DIR)/final.def --lef $(GRID_LEFS) \
	  --ir $(SIGNOFF_OUT)/$(SIGNOFF_NAME)/ir --net VDD --net VSS

# The broken case must fail, and with each of its faults.
check-current-broken:
	@mkdir -p $(BUILD_DIR)
	@cases=$(PROJECT_DIR)/tests/cases/current; \
	if $(PYTHON) $(PROJECT_DIR)/scripts/check_current_density.py \
	     --def $$cases/broken.def --lef $(KIT_LEF_DIR)/sg13g2_tech.lef \
	     --ir $$cases --net VDD --net VSS > $(BUILD_DIR)/current_broken.log 2>&1; then \
	  cat $(BUILD_DIR)/current_broken.log; echo "The broken case passed the current check"; exit 1; fi; \
	cat $(BUILD_DIR)/current_broken.log; \
	for fault in $(CURRENT_FAULTS); do \
	  grep -q "ERROR $$fault" $(BUILD_DIR)/current_broken.log \
	    || { echo "The broken case did not fail on $$fault"; exit 1; }; done
