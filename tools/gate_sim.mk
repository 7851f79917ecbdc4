# ============================================================================
# gate_sim.mk
# Scan shift and reset checks of the routed netlist
# ============================================================================

PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
ifndef SIM_POPPY
include $(PROJECT_DIR)/tools/tools.mk
endif

PYTHON       ?= python3
GATE_NETLIST ?= $(BUILD_DIR)/final.v
GATE_CHAINS  ?= $(BUILD_DIR)/scan_chains.txt
GATE_DIR     ?= $(BUILD_DIR)/gate
GATE_THREADS ?= 4

# ----------------------------------------------------------------------------
# Models and simulator
# ----------------------------------------------------------------------------

KIT_VERILOG := $(KIT_REF)/sg13g2_stdcell/verilog
KIT_SRAMS   := $(KIT_REF)/sg13g2_sram/verilog

SRAM_FILES := $(foreach macro,$(MACROS),$(KIT_SRAMS)/$(macro).v) \
              $(KIT_SRAMS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              $(KIT_SRAMS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

GATE_MODELS := $(KIT_VERILOG)/sg13g2_udp.v $(KIT_VERILOG)/sg13g2_stdcell.v \
               $(SRAM_FILES) $(PROJECT_DIR)/tb/kit_pads.v

RESET_BENCH := $(addprefix $(PROJECT_DIR)/tb/gate/,reset_check_pkg.sv sram_control_check.sv reset_x_tb.sv)
SCAN_BENCH  := $(PROJECT_DIR)/tb/gate/scan_shift_tb.sv

# The kit's cell models hold only zero delays and zero timing limits, so
# their specify blocks are left out. With no start value given, every
# register starts unknown.
GATE_SIM = $(SIM_POPPY) sim --timescale 1ns/1ps --seed 1 --threads $(GATE_THREADS) -nospecify -DFUNCTIONAL

# One simulation into a log, with the log, the line that marks a pass and
# the simulator arguments. It passes only on exit 0 with that line.
define gate_run
	@mkdir -p $(GATE_DIR)/cache
	@cd $(PROJECT_DIR) && $(GATE_SIM) $(3) > $(1) 2>&1; status=$$?; cat $(1); \
	  test $$status -eq 0 && grep -q "^$(2)" $(1) || { echo "$(1): no pass"; exit 1; }
endef

# One simulation that must fail, with the log and the simulator arguments
define gate_run_broken
	@mkdir -p $(GATE_DIR)/cache
	@cd $(PROJECT_DIR) && if $(GATE_SIM) $(2) > $(1) 2>&1; then \
	  cat $(1); echo "The broken netlist passed"; exit 1; fi; cat $(1)
endef

.PHONY: gate-sim scan-shift scan-shift-broken reset-x reset-x-broken reset-x-rtl

gate-sim: scan-shift reset-x reset-x-rtl

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

$(GATE_DIR)/scan_lengths.svh: $(GATE_CHAINS) $(PROJECT_DIR)/scripts/scan_chains.py
	@mkdir -p $(GATE_DIR)
	$(PYTHON) $(PROJECT_DIR)/scripts/scan_chains.py $(GATE_CHAINS) --svh $@

# Chain 2 loses register 400, which shortens it by one, and chain 5 has an
# inverter in front of register 300. Both rows must fail and the other six
# chains pass, so the flush test is seen to measure each chain on its own.
$(GATE_DIR)/broken_scan.v: $(GATE_NETLIST) $(GATE_CHAINS) $(PROJECT_DIR)/scripts/netlist_fault.py
	@mkdir -p $(GATE_DIR)
	$(PYTHON) $(PROJECT_DIR)/scripts/netlist_fault.py $(GATE_NETLIST) $@ \
	  --chains $(GATE_CHAINS) --bypass 2:400 --invert 5:300

scan-shift-broken: $(GATE_DIR)/broken_scan.v $(GATE_DIR)/scan_lengths.svh
	$(call gate_run_broken,$(GATE_DIR)/scan_shift_broken.log,\
	  -I $(GATE_DIR) $(GATE_MODELS) $(GATE_DIR)/broken_scan.v $(SCAN_BENCH) \
	  --top scan_shift_tb --cache $(GATE_DIR)/cache/scan_broken)
	@log=$(GATE_DIR)/scan_shift_broken.log; \
	awk '$$1 == 2 && $$3 == $$2 - 1 && $$NF == "FAIL" { found = 1 } END { exit !found }' $$log \
	  || { echo "Chain 2 did not fail one register short"; exit 1; }; \
	awk '$$1 == 5 && $$4 == "inv" && $$NF == "FAIL" { found = 1 } END { exit !found }' $$log \
	  || { echo "Chain 5 did not fail inverted"; exit 1; }; \
	grep -q "^scan shift: FAIL, 2 of 8 chains" $$log \
	  || { echo "Chains without a fault failed as well"; exit 1; }

scan-shift: scan-shift-broken $(GATE_NETLIST) $(GATE_DIR)/scan_lengths.svh
	$(call gate_run,$(GATE_DIR)/scan_shift.log,scan shift: PASS,\
	  -I $(GATE_DIR) $(GATE_MODELS) $(GATE_NETLIST) $(SCAN_BENCH) \
	  --top scan_shift_tb --cache $(GATE_DIR)/cache/scan)

# ----------------------------------------------------------------------------
# Reset from an unknown start
# ----------------------------------------------------------------------------

# The registers behind cmd_ready and res_valid lose their reset. The first
# takes a known value from the bus clock within reset and must fail as not
# low in reset. The second holds its own value while the port is idle and
# must fail as unknown after the release.
$(GATE_DIR)/broken_reset.v: $(GATE_NETLIST) $(PROJECT_DIR)/scripts/netlist_fault.py
	@mkdir -p $(GATE_DIR)
	$(PYTHON) $(PROJECT_DIR)/scripts/netlist_fault.py $(GATE_NETLIST) $@ \
	  --tie-reset cmd_ready --tie-reset res_valid

reset-x-broken: $(GATE_DIR)/broken_reset.v
	$(call gate_run_broken,$(GATE_DIR)/reset_x_broken.log,\
	  $(GATE_MODELS) $(GATE_DIR)/broken_reset.v $(RESET_BENCH) \
	  --top reset_x_tb --cache $(GATE_DIR)/cache/reset_broken)
	@log=$(GATE_DIR)/reset_x_broken.log; \
	awk '$$1 == "cmd_ready" && $$2 > 0 && $$NF == "FAIL" { found = 1 } END { exit !found }' $$log \
	  || { echo "cmd_ready did not fail as not low in reset"; exit 1; }; \
	awk '$$1 == "res_valid" && $$4 > 0 && $$NF == "FAIL" { found = 1 } END { exit !found }' $$log \
	  || { echo "res_valid did not fail as unknown"; exit 1; }; \
	grep -q "^reset x: FAIL, 2 of" $$log \
	  || { echo "Checks without a fault failed as well"; exit 1; }

reset-x: reset-x-broken $(GATE_NETLIST)
	$(call gate_run,$(GATE_DIR)/reset_x.log,reset x: PASS,\
	  $(GATE_MODELS) $(GATE_NETLIST) $(RESET_BENCH) \
	  --top reset_x_tb --cache $(GATE_DIR)/cache/reset)

# The same check on the RTL, with the behavioural models of the wrapper cells
reset-x-rtl:
	$(call gate_run,$(GATE_DIR)/reset_x_rtl.log,reset x: PASS,\
	  $(RTL_FILES) tb/kit_cells.v tb/kit_pads.v $(SRAM_FILES) $(RESET_BENCH) \
	  --top reset_x_tb --cache $(GATE_DIR)/cache/reset_rtl)
