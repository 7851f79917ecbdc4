# ==============================================================================
# figures.mk
# Routing figures report of the final database
# ==============================================================================

ROUTE_FIGURES   := $(LAYOUT_DIR)/route_figures.rpt
FIGURES_DB_FILE := $(LAYOUT_DIR)/route_figures_db.txt
FIGURES_CLOCKS   = core_clk bus_clk spi_sck
FIGURES_LOGS     = $(addprefix $(LAYOUT_DIR)/logs/,4_1_cts.log 5_1_grt.log 5_2_route.log \
                     5_4_eco_func.log 5_4_eco_mbist.log 5_4_eco_shift.log)
FIGURES_LIBS     = $(LIBS_slow_1p08V_125C)
FIGURES_RULES    = $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
FIGURES_TECH_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

# The corners and the slow corner's capacitance factor are those of the ECO.
FIGURES_CORNERS   = $(shell awk '/^export CORNERS/ { for (i = 4; i <= NF; i++) print $$i }' \
                      $(PROJECT_DIR)/flow/config.mk)
FIGURES_RC_FACTOR = $(shell awk '/^export ECO_RC_SCALE/ { for (i = 4; i < NF; i++) \
                      if ($$i == "slow") print $$(i + 1) }' $(PROJECT_DIR)/flow/config.mk)

INPUTS_figures   = $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.sdc $(FIGURES_LOGS) \
                   $(FIGURES_LIBS) $(FIGURES_RULES) $(ROUTER_MESSAGES) \
                   $(FIGURES_TECH_LEF) $(PROJECT_DIR)/flow/route_figures.tcl $(PROJECT_DIR)/flow/cut_resistance.tcl \
                   $(addprefix $(PROJECT_DIR)/scripts/,route_figures.py spef_scale.py)
SECTIONS_figures = Libraries and corners|ECO

FIGURES_ARGS = --database $(FIGURES_DB_FILE) --messages $(ROUTER_MESSAGES) \
               $(addprefix --clock ,$(FIGURES_CLOCKS)) $(addprefix --corner ,$(FIGURES_CORNERS))

.PHONY: route-figures route-figures-broken clock-picture

route-figures: $(ROUTE_FIGURES) route-figures-broken
	@cat $(ROUTE_FIGURES)

$(LAYOUT_DIR)/figures.inputs: $(LAYOUT_DIR)/final.def

$(ROUTE_FIGURES): $(LAYOUT_DIR)/figures.inputs
	rm -f $@ $(FIGURES_DB_FILE)
	cd $(LAYOUT_DIR) && FIGURES_DB=$(LAYOUT_DIR)/final.odb FIGURES_SDC=$(LAYOUT_DIR)/final.sdc \
	  FIGURES_LIBS="$(FIGURES_LIBS)" FIGURES_RULES=$(FIGURES_RULES) FIGURES_RC_FACTOR=$(FIGURES_RC_FACTOR) \
	  TECH_LEF=$(FIGURES_TECH_LEF) \
	  FIGURES_SPEF=$(LAYOUT_DIR)/route_figures_slow.spef FIGURES_SPEF_SCALE=$(PROJECT_DIR)/scripts/spef_scale.py \
	  FIGURES_OUT=$(FIGURES_DB_FILE) \
	  $(PNR_EXE) -exit -no_init -threads $(NUM_CORES) $(PROJECT_DIR)/flow/route_figures.tcl \
	  > $(LAYOUT_DIR)/route_figures.log 2>&1 || { tail -30 $(LAYOUT_DIR)/route_figures.log; exit 1; }
	$(PYTHON) $(PROJECT_DIR)/scripts/route_figures.py $(FIGURES_ARGS) --logs $(LAYOUT_DIR)/logs --out $@

# The broken case reads a global routing log cut before timing repair, and
# must fail on the figures that the cut removed.
FIGURES_BROKEN = $(LAYOUT_DIR)/figures_broken

route-figures-broken: $(ROUTE_FIGURES)
	@rm -rf $(FIGURES_BROKEN) && mkdir -p $(FIGURES_BROKEN)/logs
	@cp $(FIGURES_LOGS) $(FIGURES_BROKEN)/logs/
	@sed -i '/^Repair setup and hold violations/,$$d' $(FIGURES_BROKEN)/logs/5_1_grt.log
	@if $(PYTHON) $(PROJECT_DIR)/scripts/route_figures.py $(FIGURES_ARGS) \
	     --logs $(FIGURES_BROKEN)/logs --out $(FIGURES_BROKEN)/route_figures.rpt \
	     > $(FIGURES_BROKEN)/run.log 2>&1; then \
	  cat $(FIGURES_BROKEN)/run.log; echo "The broken case passed the figures report"; exit 1; fi
	@cat $(FIGURES_BROKEN)/run.log
	@for figure in "timing, global routing at slow" "timing, global routing at fast" \
	               "antenna repair, global routing"; do \
	  grep -q "ERROR $$figure:" $(FIGURES_BROKEN)/run.log \
	    || { echo "The broken case did not fail on $$figure"; exit 1; }; done
	@test ! -e $(FIGURES_BROKEN)/route_figures.rpt || { echo "The broken case wrote a report"; exit 1; }

# ------------------------------------------------------------------------------
# Clock tree and hold buffer targets
# ------------------------------------------------------------------------------
.PHONY: check-clock-targets check-clock-targets-broken

# A derived level with a tree of its own passes its targets and a broken case
# written one step past them.
CLOCK_TARGETS        ?=
CLOCK_TARGETS_BROKEN ?= $(PROJECT_DIR)/tests/cases/clock_targets/broken_route_figures.rpt

check-clock-targets: $(ROUTE_FIGURES) check-clock-targets-broken
	$(PYTHON) $(PROJECT_DIR)/scripts/check_clock_targets.py --report $(ROUTE_FIGURES) $(CLOCK_TARGETS)

# The broken case misses every target and must fail on each.
check-clock-targets-broken:
	@mkdir -p $(LAYOUT_DIR)
	@if $(PYTHON) $(PROJECT_DIR)/scripts/check_clock_targets.py \
	     --report $(CLOCK_TARGETS_BROKEN) $(CLOCK_TARGETS) \
	     > $(LAYOUT_DIR)/clock_targets_broken.log 2>&1; then \
	  cat $(LAYOUT_DIR)/clock_targets_broken.log; echo "The broken case passed the clock target check"; exit 1; fi
	@cat $(LAYOUT_DIR)/clock_targets_broken.log
	@for target in "core_clk buffers" "core_clk skew" "core_clk insertion" "SRAM clock lead" \
	    "bus_clk levels" "spi_sck levels" "hold buffers"; do \
	  grep -q "^FAIL $$target" $(LAYOUT_DIR)/clock_targets_broken.log \
	    || { echo "The broken case did not fail on $$target"; exit 1; }; done

# ------------------------------------------------------------------------------
# Picture of the clock trees
# ------------------------------------------------------------------------------
# Buffers and clock nets are coloured by their level in each tree, with the
# macros and the keep-out outlined.
clock-picture: $(CLOCK_PICTURE)

$(CLOCK_PICTURE): $(LAYOUT_DIR)/final.def $(PROJECT_DIR)/flow/clock_picture.tcl \
                                   $(PROJECT_DIR)/scripts/clock_picture.py $(PROJECT_DIR)/scripts/png_palette.py
	cd $(LAYOUT_DIR) && QT_QPA_PLATFORM=offscreen CLOCK_PICTURE_DATA=$(LAYOUT_DIR)/clock_picture.txt \
	  openroad -no_init -exit $(PROJECT_DIR)/flow/clock_picture.tcl > $(LAYOUT_DIR)/clock_picture.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/clock_picture.log; exit 1; }
	$(PYTHON) $(PROJECT_DIR)/scripts/clock_picture.py --data $(LAYOUT_DIR)/clock_picture.txt --out $@ --width 900
	@test $$(stat -c %s $@) -lt 300000 || { echo "$@ is 300 kB or more"; exit 1; }
