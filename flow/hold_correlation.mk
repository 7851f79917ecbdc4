# ==============================================================================
# hold_correlation.mk
# Synchronizer hold of the flow against sign-off
# ==============================================================================

CORRELATION_DIR  ?= $(BUILD_DIR)
CORRELATION_RST   = $(CORRELATION_DIR)/hold_correlation.rst
CORRELATION_WORK  = $(CORRELATION_DIR)/hold_correlation
CORRELATION_SDC   = $(PROJECT_DIR)/constraints/mbist.sdc
CORRELATION_SPEF  = $(SIGNOFF_OUT)/kilsyth/parasitics/fast_1p32V_m40C.spef

# ------------------------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------------------------
CORRELATION_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
CORRELATION_KIT      = $(PDK_ROOT)/ihp-sg13g2/libs.ref

# Flow view, with the corners and libraries of flow/config.mk
FLOW_SLOW_LIBS = $(CORRELATION_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(CORRELATION_PLATFORM)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                 $(foreach macro,$(MACROS),$(CORRELATION_KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
FLOW_FAST_LIBS = $(CORRELATION_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                 $(CORRELATION_PLATFORM)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                 $(foreach macro,$(MACROS),$(CORRELATION_KIT)/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib)
FLOW_RC_SCALE  = $(shell awk '/^export ECO_RC_SCALE/ { for (i = 4; i <= NF; i++) print $$i }' \
                   $(PROJECT_DIR)/flow/config.mk)

# Sign-off view, with the pad library of the sign-off configuration
SIGNOFF_FAST_LIBS = $(CORRELATION_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                    $(CORRELATION_KIT)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                    $(foreach macro,$(MACROS),$(CORRELATION_KIT)/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib)

# ------------------------------------------------------------------------------
# Flow and sign-off sessions
# ------------------------------------------------------------------------------
# The inputs are checked here and never made. The SPEF belongs to the sign-off
# run that read this final.def, so a layout rebuilt on the way would no longer
# match it. A SPEF older than final.def is refused for the same reason.
CORRELATION_INPUTS = $(BUILD_DIR)/eco.odb $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.def $(CORRELATION_SPEF)

CORRELATION_SESSION = $(PNR_EXE) -exit -no_init -threads $(NUM_CORES) $(PROJECT_DIR)/flow/hold_correlation.tcl

.PHONY: hold-correlation

hold-correlation:
	@for input in $(CORRELATION_INPUTS); do \
	  test -s $$input || { echo "$$input is missing: the flow or the sign-off run has not written it"; exit 1; }; \
	done
	@test $(CORRELATION_SPEF) -nt $(BUILD_DIR)/final.def \
	  || { echo "$(CORRELATION_SPEF) is older than final.def: run make signoff again"; exit 1; }
	rm -rf $(CORRELATION_WORK) $(CORRELATION_RST)
	mkdir -p $(CORRELATION_WORK)
	cd $(CORRELATION_WORK) && CORRELATION_VIEW=flow CORRELATION_WORK=$(CORRELATION_WORK) \
	  CORRELATION_DB=$(BUILD_DIR)/eco.odb CORRELATION_SDC=$(CORRELATION_SDC) \
	  CORRELATION_OUT=$(CORRELATION_WORK)/flow.txt \
	  CORNERS="slow fast" SLOW_LIB_FILES="$(FLOW_SLOW_LIBS)" FAST_LIB_FILES="$(FLOW_FAST_LIBS)" \
	  PLATFORM_DIR=$(CORRELATION_PLATFORM) TECH_LEF=$(CORRELATION_PLATFORM)/lef/sg13g2_tech.lef \
	  RCX_RULES=$(CORRELATION_PLATFORM)/rcx_patterns.rules ECO_RC_SCALE="$(FLOW_RC_SCALE)" \
	  SPEF_SCALE=$(PROJECT_DIR)/scripts/spef_scale.py \
	  $(CORRELATION_SESSION) > flow.log 2>&1 || { tail -20 $(CORRELATION_WORK)/flow.log; exit 1; }
	cd $(CORRELATION_WORK) && CORRELATION_VIEW=signoff CORRELATION_WORK=$(CORRELATION_WORK) \
	  CORRELATION_DB=$(BUILD_DIR)/final.odb CORRELATION_SDC=$(CORRELATION_SDC) \
	  CORRELATION_OUT=$(CORRELATION_WORK)/signoff.txt CORRELATION_SPEF=$(CORRELATION_SPEF) \
	  CORNERS=fast FAST_LIB_FILES="$(SIGNOFF_FAST_LIBS)" \
	  $(CORRELATION_SESSION) > signoff.log 2>&1 || { tail -20 $(CORRELATION_WORK)/signoff.log; exit 1; }
	$(PYTHON) $(PROJECT_DIR)/scripts/hold_correlation.py --flow $(CORRELATION_WORK)/flow.txt \
	  --signoff $(CORRELATION_WORK)/signoff.txt --out $(CORRELATION_RST)
	@cat $(CORRELATION_RST)
