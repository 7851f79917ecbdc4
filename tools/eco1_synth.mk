# ============================================================================
# eco1_synth.mk
# Synthesis of the patched RTL of metal revision 1
# ============================================================================

# The netlist is only the reference for the equivalence check of the metal
# revision, whose layout is the base revision's database rewired.
ECO1_RTL_FILES = $(shell cd $(PROJECT_DIR) && test -f build/eco1/src/design.json && \
                   python3 -c 'import json; print(" ".join(json.load(open("build/eco1/src/design.json"))["files"]))')

$(PROJECT_DIR)/build/eco1/synth.stamp: $(PROJECT_DIR)/build/eco1/src/design.json FORCE
	$(call write_stamp,$@,$(SYNTH),$(ECO1_RTL_FILES) constraints/func.sdc tools/synth.tcl)

$(PROJECT_DIR)/build/eco1/synth.v: $(PROJECT_DIR)/build/eco1/synth.stamp
	rm -rf $@ $(PROJECT_DIR)/build/eco1/synth_stages
	cd $(PROJECT_DIR) && $(SYNTH) tools/synth.tcl $(PROJECT_DIR)/build/eco1 $(ECO1_RTL_FILES) \
	  > $(PROJECT_DIR)/build/eco1/synth.log 2>&1 || { tail -30 $(PROJECT_DIR)/build/eco1/synth.log; exit 1; }
	grep -h "FLOW-040\|PROOF-001" $(PROJECT_DIR)/build/eco1/synth.log

.PHONY: eco1-synth
eco1-synth: $(PROJECT_DIR)/build/eco1/synth.v

# ----------------------------------------------------------------------------
# Equivalence of the routed netlist with the patched RTL
# ----------------------------------------------------------------------------

# The equivalence job of the base revision runs on the revision's routed
# netlist, with the patched RTL as the reference.
.PHONY: eco1-equiv
eco1-equiv: $(PROJECT_DIR)/build/eco1/synth.v $(PROJECT_DIR)/build/eco1/final.def
	$(MAKE) --no-print-directory equiv BUILD_DIR=$(PROJECT_DIR)/build/eco1 \
	  EQUIV_NETLIST=$(PROJECT_DIR)/build/eco1/final.v RTL_FILES="$(ECO1_RTL_FILES)" \
	  -o $(PROJECT_DIR)/build/eco1/synth.v
