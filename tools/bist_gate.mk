# ============================================================================
# bist_gate.mk
# Self-test with injected faults on the routed netlist
# ============================================================================

PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
ifndef SIM_POPPY
include $(PROJECT_DIR)/tools/tools.mk
endif

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

PDK_ROOT        ?= /opt/pdk
KIT_REF         ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
BIST_NETLIST    ?= $(BUILD_DIR)/final.v
BIST_GATE_OUT   ?= $(PROJECT_DIR)/build/bist_gate
BIST_SEED       ?= 1
BIST_FILES      ?= tb/gate_bist/files.f

BIST_CASES      := fault-free \
                   rotation-0 rotation-1 rotation-2 rotation-3 rotation-4 rotation-5 \
                   port-b-alias port-b-multiple

# The bad case expects bank 3 one address above the address of its fault,
# and the run must then fail on that memory alone.
BIST_BAD_CASE   := rotation-0
BIST_BAD_MEMORY := 3

# The kit cell models carry zero delays only, so specify blocks are left out.
# The bench's SRAM models take the macro names in place of the kit's own.
BIST_GATE_SIM = $(SIM_POPPY) sim --timescale 1ns/1ps --seed $(BIST_SEED) --threads 4 -nospecify \
                  -f $(BIST_FILES) \
                  $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                  $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                  $(BIST_NETLIST) --top gate_bist_tb

# ----------------------------------------------------------------------------
# Runs with their logs, exit status and wall time
# ----------------------------------------------------------------------------

# $(1) output folder, $(2) cases, $(3) further plusargs
define bist_gate_runs
rm -rf $(1) && mkdir -p $(1)
cd $(PROJECT_DIR) && for case in $(2); do \
  echo "bist-gate: $$case"; \
  start=$$(date +%s%N); \
  $(BIST_GATE_SIM) --cache $(1)/cache +bist_case=$$case $(3) > $(1)/$$case.log 2>&1; \
  status=$$?; \
  finish=$$(date +%s%N); \
  printf 'status %d\nmilliseconds %d\n' $$status $$(( (finish - start) / 1000000 )) > $(1)/$$case.status; \
done
endef

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: bist-gate bist-faults bist-faults-bad

# Each run takes four threads, so the two sets never run side by side.
.NOTPARALLEL: bist-gate

bist-gate: bist-faults bist-faults-bad

bist-faults: $(BIST_NETLIST)
	$(call bist_gate_runs,$(BIST_GATE_OUT)/runs,$(BIST_CASES),)
	python3 $(PROJECT_DIR)/scripts/bist_gate_report.py $(BIST_GATE_OUT)/runs $(BIST_CASES)

bist-faults-bad: $(BIST_NETLIST)
	$(call bist_gate_runs,$(BIST_GATE_OUT)/bad,$(BIST_BAD_CASE),+wrong_address=$(BIST_BAD_MEMORY))
	python3 $(PROJECT_DIR)/scripts/bist_gate_report.py --expect-failure $(BIST_BAD_MEMORY) \
	  $(BIST_GATE_OUT)/bad $(BIST_BAD_CASE)
