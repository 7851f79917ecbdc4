# ============================================================================
# tools.mk
# Tool commands, synthesis and equivalence stages
# ============================================================================

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------

SYNTH     ?= gatesyn
PNR_EXE   ?= /usr/local/bin/laypnr
SIM_POPPY ?= poppy
EQUIV     ?= eqcheck

# Router log lines that the routing figures read
ROUTER_MESSAGES ?= $(PROJECT_DIR)/tools/router_messages.conf

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# Recipes run from the project root, whatever folder make was started in.
PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BUILD_DIR   ?= $(PROJECT_DIR)/build/kilsyth
KIT_REF     ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref

RTL_FILES := $(shell cd $(PROJECT_DIR) && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist \
          RM_IHPSG13_1P_256x16_c2_bm_bist \
          RM_IHPSG13_2P_256x32_c2_bm_bist

SLOW_LIBS := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(KIT_REF)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
             $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp holds the tool version and the sha256 of every input, and is only
# rewritten when that text changes. Stages depend on their stamp, so a stage
# redoes when an input's content changes and never for a new date alone.
define write_stamp
	@mkdir -p $(dir $(1))
	@cd $(PROJECT_DIR) && { $(2) --version; sha256sum $(3); } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: FORCE

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_INPUTS := $(RTL_FILES) constraints/func.sdc tools/synth.tcl

$(BUILD_DIR)/synth.stamp: FORCE
	$(call write_stamp,$@,$(SYNTH),$(SYNTH_INPUTS))

$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.stamp
	rm -rf $@ $(BUILD_DIR)/synth_stages
	cd $(PROJECT_DIR) && $(SYNTH) tools/synth.tcl $(BUILD_DIR) $(RTL_FILES) > $(BUILD_DIR)/synth.log 2>&1 || { tail -30 $(BUILD_DIR)/synth.log; exit 1; }
	grep -h "FLOW-040\|PROOF-001" $(BUILD_DIR)/synth.log

.PHONY: synth
synth: $(BUILD_DIR)/synth.v

# ----------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ----------------------------------------------------------------------------

# The checker refuses paths through links and inputs in its own folder, so
# it runs in the resolved build folder with its inputs one level down. The
# reference builds the signal pads from pads.v in place of their Liberty
# cells, as the netlist side does.
EQUIV_NETLIST ?= $(BUILD_DIR)/placed.v
EQUIV_DIR     := $(shell readlink -m $(BUILD_DIR))/equiv
EQUIV_INPUTS  := $(RTL_FILES) $(EQUIV_NETLIST) $(BUILD_DIR)/synth.v tools/eqcheck/kilsyth.yaml tools/eqcheck/pads.v

$(EQUIV_DIR)/equiv.stamp: FORCE
	$(call write_stamp,$@,$(EQUIV),$(EQUIV_INPUTS))

$(EQUIV_DIR)/equiv.pass: $(EQUIV_DIR)/equiv.stamp $(BUILD_DIR)/synth.v
	rm -rf $(EQUIV_DIR)/in $@
	mkdir -p $(EQUIV_DIR)/in
	cd $(PROJECT_DIR) && $(SYNTH) ref --top kilsyth_top $(addprefix --lib ,$(SLOW_LIBS)) --build-library pads \
	    -o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/in/findings.txt \
	    -work pads tools/eqcheck/pads.v -work work $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1
	cd $(PROJECT_DIR) && cp $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v && cp tools/eqcheck/pads.v $(EQUIV_DIR)/in/pads.v
	cp -r $(BUILD_DIR)/synth_stages $(EQUIV_DIR)/in/stages
	sed -e 's|@KIT_REF@|$(KIT_REF)|g' $(PROJECT_DIR)/tools/eqcheck/kilsyth.yaml > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; tail -3 run.log; exit $$status
	touch $@

.PHONY: equiv
equiv: $(EQUIV_DIR)/equiv.pass
