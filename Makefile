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
JOBS        ?= 4

include tools/tools.mk
include flow/flow.mk
include tools/sim.mk
include tools/gate_sim.mk
include tools/bist_gate.mk
include model/murphi/model.mk

.DEFAULT_GOAL := ci

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The order puts the cheap checks first, so a broken landing fails early.
.PHONY: ci
ci: lock function unit-tests layout check-targets early equiv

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
unit-tests: unit-ports unit-alloc unit-engine unit-bist reset-x-rtl

# ----------------------------------------------------------------------------
# Sign-off of the whole chip, outside continuous integration
# ----------------------------------------------------------------------------

.PHONY: signoff
signoff: route
	signoff run $(CONFIG) -j $(JOBS) --out $(SIGNOFF_OUT)/kilsyth
