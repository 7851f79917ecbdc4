# ============================================================================
# kilsyth_150_synth.mk
# Synthesis of the 150 MHz grade from the patched RTL
# ============================================================================

G150_SYNTH_DIR := $(PROJECT_DIR)/build/kilsyth_150

# The grade's stages run in a make of their own with the grade's folder as
# BUILD_DIR, where the netlist is taken as it stands.
ifneq ($(abspath $(BUILD_DIR)),$(G150_SYNTH_DIR))
$(G150_SYNTH_DIR)/synth.stamp: $(PROJECT_DIR)/build/eco1/src/design.json FORCE
	$(call write_stamp,$@,$(SYNTH),$(ECO1_RTL_FILES) constraints/kilsyth_150/func.sdc tools/synth_150.tcl)

$(G150_SYNTH_DIR)/synth.v: $(G150_SYNTH_DIR)/synth.stamp
	rm -rf $@ $(G150_SYNTH_DIR)/synth_stages
	cd $(PROJECT_DIR) && $(SYNTH) tools/synth_150.tcl $(G150_SYNTH_DIR) $(ECO1_RTL_FILES) \
	  > $(G150_SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(G150_SYNTH_DIR)/synth.log; exit 1; }
	grep -h "FLOW-040\|PROOF-001" $(G150_SYNTH_DIR)/synth.log

endif

.PHONY: g150-synth
g150-synth: $(G150_SYNTH_DIR)/synth.v
