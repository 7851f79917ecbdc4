# ==============================================================================
# handoff.mk
# Hand-off views of the routed chip
# ==============================================================================

HANDOFF_DIR ?= $(PROJECT_DIR)/build/handoff
HANDOFF     := $(abspath $(HANDOFF_DIR))
VIEW        := $(HANDOFF)/kilsyth_top

# ------------------------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------------------------
HANDOFF_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
HANDOFF_KIT      = $(PDK_ROOT)/ihp-sg13g2/libs.ref

HANDOFF_MODES   = func mbist shift
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

# The slow corner is timed with the maximum RC and the fast one with the
# minimum, as in sign-off.
RC_slow_1p08V_125C = max
RC_typ_1p20V_25C   = nom
RC_fast_1p32V_m40C = min

LIBS_slow_1p08V_125C = $(HANDOFF_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                       $(HANDOFF_KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                       $(foreach macro,$(MACROS),$(HANDOFF_KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
LIBS_typ_1p20V_25C   = $(HANDOFF_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(HANDOFF_KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                       $(foreach macro,$(MACROS),$(HANDOFF_KIT)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
LIBS_fast_1p32V_m40C = $(HANDOFF_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                       $(HANDOFF_KIT)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                       $(foreach macro,$(MACROS),$(HANDOFF_KIT)/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib)

PAD_LEFS      = $(HANDOFF_PLATFORM)/lef/sg13g2_io.lef $(HANDOFF_PLATFORM)/lef/bondpad_70x70.lef
HANDOFF_LEFS  = $(HANDOFF_PLATFORM)/lef/sg13g2_tech.lef $(HANDOFF_PLATFORM)/lef/sg13g2_stdcell.lef \
                $(PAD_LEFS) $(foreach macro,$(MACROS),$(HANDOFF_KIT)/sg13g2_sram/lef/$(macro).lef)
HANDOFF_RULES = $(HANDOFF_PLATFORM)/rcx_patterns.rules

# The 40 signal port nets run from the pad cells to their bond pads as
# special nets, which extraction leaves out. Any further net without
# parasitics stops the Liberty step.
BARE_NETS = 40

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
SESSION_VIEWS = $(VIEW).v $(VIEW).pg.v $(VIEW).lef $(foreach mode,$(HANDOFF_MODES),$(VIEW)_$(mode).sdc)
SPEF_VIEWS    = $(VIEW)_max.spef $(VIEW)_nom.spef $(VIEW)_min.spef
LIBERTY_VIEWS = $(foreach corner,$(HANDOFF_CORNERS),$(VIEW)_$(corner).lib)
HANDOFF_VIEWS = $(VIEW).gds $(SESSION_VIEWS) $(SPEF_VIEWS) $(LIBERTY_VIEWS) $(VIEW)_pads.csv

# An empty view is removed, so the next run writes its group again.
check_views = for view in $(1); do \
                test -s $$view || { echo "$$view is missing or empty"; rm -f $$view; exit 1; }; \
              done

# Constraints that name nothing stop the run, as in the floorplan stage.
check_constraints = if grep -E "STA-[0-9]+.*(not found|does nothing)" $(1); then \
                      echo "Constraints name objects that do not exist"; exit 1; fi

.PHONY: handoff bond-map check-bond-map

handoff: $(HANDOFF_VIEWS)
	@$(call check_views,$^)
	@ls -l $^

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------
$(HANDOFF)/%.inputs: FORCE
	@mkdir -p $(@D)
	@sha256sum $(HANDOFF_INPUTS_$*) > $@.new
	@echo "$(PNR_EXE)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

HANDOFF_INPUTS_routed  = $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.gds
HANDOFF_INPUTS_session = $(HANDOFF)/routed.inputs $(PROJECT_DIR)/flow/handoff.tcl $(LIBS_slow_1p08V_125C) \
                         $(foreach mode,$(HANDOFF_MODES),$(CONSTRAINTS_DIR)/$(mode).sdc)
HANDOFF_INPUTS_spef    = $(HANDOFF)/routed.inputs $(PROJECT_DIR)/flow/handoff_spef.tcl \
                         $(HANDOFF_LEFS) $(HANDOFF_RULES)
HANDOFF_INPUTS_pads    = $(HANDOFF)/routed.inputs $(PROJECT_DIR)/scripts/pad_list.py $(PAD_LEFS)
LIBERTY_INPUTS         = $(HANDOFF)/spef.inputs $(PROJECT_DIR)/flow/handoff_liberty.tcl \
                         $(CONSTRAINTS_DIR)/func.sdc $(PROJECT_DIR)/scripts/liberty_supply.py
HANDOFF_INPUTS_slow_1p08V_125C = $(LIBERTY_INPUTS) $(LIBS_slow_1p08V_125C)
HANDOFF_INPUTS_typ_1p20V_25C   = $(LIBERTY_INPUTS) $(LIBS_typ_1p20V_25C)
HANDOFF_INPUTS_fast_1p32V_m40C = $(LIBERTY_INPUTS) $(LIBS_fast_1p32V_m40C)

# The routed files are prerequisites, so that no view is taken from a layout
# that the flow is still writing.
$(HANDOFF)/routed.inputs: $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.gds
$(HANDOFF)/session.inputs $(HANDOFF)/spef.inputs $(HANDOFF)/pads.inputs: $(HANDOFF)/routed.inputs
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(corner).inputs): $(HANDOFF)/spef.inputs

# ------------------------------------------------------------------------------
# GDS as signed off, with seal ring and fill
# ------------------------------------------------------------------------------
$(VIEW).gds: $(HANDOFF)/routed.inputs
	cp $(LAYOUT_DIR)/final.gds $@
	@$(call check_views,$@)

# ------------------------------------------------------------------------------
# Netlists, mode constraints and abstract
# ------------------------------------------------------------------------------
$(SESSION_VIEWS) &: $(HANDOFF)/session.inputs
	rm -f $(SESSION_VIEWS)
	cd $(HANDOFF) && HANDOFF_DIR=$(HANDOFF) HANDOFF_DB=$(LAYOUT_DIR)/final.odb \
	  HANDOFF_LIBS="$(LIBS_slow_1p08V_125C)" HANDOFF_MODES="$(HANDOFF_MODES)" PROJECT_DIR=$(PROJECT_DIR) CONSTRAINTS_DIR=$(CONSTRAINTS_DIR) \
	  $(PNR_EXE) -exit -no_init -threads $(NUM_CORES) $(PROJECT_DIR)/flow/handoff.tcl \
	  > $(HANDOFF)/session.log 2>&1 || { tail -20 $(HANDOFF)/session.log; exit 1; }
	@$(call check_constraints,$(HANDOFF)/session.log)
	@$(call check_views,$(SESSION_VIEWS))

# ------------------------------------------------------------------------------
# Parasitics at the three RC corners
# ------------------------------------------------------------------------------
# The router has no command to scale extracted capacitance, so this step runs
# in OpenROAD, from the DEF that sign-off extracts as well.
$(SPEF_VIEWS) &: $(HANDOFF)/spef.inputs
	rm -f $(SPEF_VIEWS)
	cd $(HANDOFF) && HANDOFF_DIR=$(HANDOFF) HANDOFF_DEF=$(LAYOUT_DIR)/final.def \
	  HANDOFF_LEFS="$(HANDOFF_LEFS)" HANDOFF_RULES=$(HANDOFF_RULES) \
	  openroad -no_splash -no_init -exit -threads $(NUM_CORES) $(PROJECT_DIR)/flow/handoff_spef.tcl \
	  > $(HANDOFF)/spef.log 2>&1 || { tail -20 $(HANDOFF)/spef.log; exit 1; }
	@grep "RCX-0045" $(HANDOFF)/spef.log
	@$(call check_views,$(SPEF_VIEWS))

# ------------------------------------------------------------------------------
# Liberty, one corner a session
# ------------------------------------------------------------------------------
# The model writer gives every supply the core voltage. Each supply is then
# set from the voltage_map of the corner's pad library, and the view is
# removed when either file lacks the line or holds it twice.
$(VIEW)_%.lib: $(HANDOFF)/%.inputs $(SPEF_VIEWS)
	rm -f $@
	cd $(HANDOFF) && HANDOFF_DIR=$(HANDOFF) HANDOFF_DB=$(LAYOUT_DIR)/final.odb HANDOFF_CORNER=$* \
	  HANDOFF_LIBS="$(LIBS_$*)" HANDOFF_SPEF=$(VIEW)_$(RC_$*).spef PROJECT_DIR=$(PROJECT_DIR) CONSTRAINTS_DIR=$(CONSTRAINTS_DIR) \
	  $(PNR_EXE) -exit -no_init -threads $(NUM_CORES) $(PROJECT_DIR)/flow/handoff_liberty.tcl \
	  > $(HANDOFF)/liberty_$*.log 2>&1 || { tail -20 $(HANDOFF)/liberty_$*.log; exit 1; }
	@$(call check_constraints,$(HANDOFF)/liberty_$*.log)
	@bare=$$(sed -n 's/.*STA-3366\] \([0-9]*\) nets have no parasitics.*/\1/p' $(HANDOFF)/liberty_$*.log); \
	if [ "$${bare:-0}" -gt $(BARE_NETS) ]; then \
	  echo "$$bare nets have no parasitics at $*, against $(BARE_NETS) port nets"; rm -f $@; exit 1; fi
	$(PYTHON) $(PROJECT_DIR)/scripts/liberty_supply.py --model $@ \
	  --source $(filter $(HANDOFF_KIT)/sg13g2_io/lib/%,$(LIBS_$*)) --supply VDD --supply IOVDD || { rm -f $@; exit 1; }
	@$(call check_views,$@)

# ------------------------------------------------------------------------------
# Pad list and bond map
# ------------------------------------------------------------------------------
$(VIEW)_pads.csv: $(HANDOFF)/pads.inputs
	$(PYTHON) $(PROJECT_DIR)/scripts/pad_list.py --def $(LAYOUT_DIR)/final.def --lef $(PAD_LEFS) \
	  --csv $@ --table $(HANDOFF)/bond_map.rst
	@$(call check_views,$@ $(HANDOFF)/bond_map.rst)

# The table of the integration notes is printed here, and must match the
# routed layout.
bond-map: $(VIEW)_pads.csv
	@cat $(HANDOFF)/bond_map.rst

check-bond-map:
	$(PYTHON) $(PROJECT_DIR)/scripts/pad_list.py --def $(LAYOUT_DIR)/final.def --lef $(PAD_LEFS) \
	  --check $(PROJECT_DIR)/doc/integration.rst
