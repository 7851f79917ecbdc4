# ==============================================================================
# mtbf.mk
# Synchronizer MTBF from the kit's flop and the routed database
# ==============================================================================

MTBF_DIR    ?= $(PROJECT_DIR)/build/mtbf
MTBF_DEF    ?= $(BUILD_DIR)/final.def
MTBF_SPEF   ?= $(SIGNOFF_OUT)/kilsyth/parasitics/slow_1p08V_125C.spef
MTBF_SDC    ?= $(PROJECT_DIR)/constraints/kilsyth_150/func.sdc
MTBF_JOBS   ?= 4
MTBF_SCRIPT  = $(PROJECT_DIR)/scripts/sync_mtbf.py

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
MTBF_KIT  = $(PDK_ROOT)/ihp-sg13g2/libs.ref
MTBF_LEFS = $(addprefix $(FLOW_HOME)/platforms/ihp-sg13g2/lef/,sg13g2_tech.lef sg13g2_stdcell.lef \
              sg13g2_io.lef bondpad_70x70.lef) \
            $(foreach macro,$(MACROS),$(MTBF_KIT)/sg13g2_sram/lef/$(macro).lef)
MTBF_LIBS = $(MTBF_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
            $(MTBF_KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib

MTBF_ARGS = --timing-command "$(PNR_EXE) -exit -no_init -threads 1" \
            --def $(MTBF_DEF) --spef $(MTBF_SPEF) --sdc $(MTBF_SDC) \
            $(addprefix --lef ,$(MTBF_LEFS)) $(addprefix --liberty ,$(MTBF_LIBS)) \
            --jobs $(MTBF_JOBS)

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
.PHONY: mtbf mtbf-broken mtbf-inputs

# The SPEF must come from the sign-off run that read this DEF, so the inputs
# are checked here and never made.
mtbf-inputs:
	@for input in $(MTBF_DEF) $(MTBF_SPEF) $(MTBF_SDC); do \
	  test -s $$input || { echo "$$input is missing: the flow or the sign-off run has not written it"; exit 1; }; \
	done
	@test $(MTBF_SPEF) -nt $(MTBF_DEF) \
	  || { echo "$(MTBF_SPEF) is older than $(MTBF_DEF): run the sign-off again"; exit 1; }

mtbf: mtbf-inputs mtbf-broken
	$(PYTHON) $(MTBF_SCRIPT) $(MTBF_DIR) $(MTBF_ARGS)

# A sweep that stays clear of metastability must fail the fit check.
mtbf-broken: mtbf-inputs
	@mkdir -p $(MTBF_DIR)
	@if $(PYTHON) $(MTBF_SCRIPT) $(MTBF_DIR)/broken --broken --corners slow $(MTBF_ARGS) \
	     > $(MTBF_DIR)/broken.log 2>&1; then \
	  cat $(MTBF_DIR)/broken.log; echo "The broken sweep passed the fit check"; exit 1; fi
	@cat $(MTBF_DIR)/broken.log
	@grep -q "FIT FAIL tau" $(MTBF_DIR)/broken.log \
	  || { echo "The broken sweep did not fail on tau"; exit 1; }
