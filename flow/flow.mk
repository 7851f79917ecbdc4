# ==============================================================================
# flow.mk
# Layout stages from netlist to global placement
# ==============================================================================

PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
ifndef PNR_EXE
-include $(PROJECT_DIR)/tools/tools.mk
endif

FLOW_HOME     ?= /opt/orfs/flow
NUM_CORES     ?= 4
PYTHON        ?= python3
BUILD_DIR     ?= $(PROJECT_DIR)/build/kilsyth
LAYOUT_DIR    := $(abspath $(BUILD_DIR))
SYNTH_NETLIST ?= $(LAYOUT_DIR)/synth.v
CONSTRAINTS_DIR ?= $(PROJECT_DIR)/constraints
FLOW_SDC      ?= $(CONSTRAINTS_DIR)/func.sdc

# A derived level passes its own settings, which include the base ones.
FLOW_CONFIG   ?= $(PROJECT_DIR)/flow/config.mk
FLOW_CONFIG_FILES ?= $(FLOW_CONFIG)

ORFS_WORK     := $(LAYOUT_DIR)/orfs
ORFS_RESULTS  := $(ORFS_WORK)/results/ihp-sg13g2/kilsyth/base
ORFS_LOGS     := $(ORFS_WORK)/logs/ihp-sg13g2/kilsyth/base
ORFS_REPORTS  := $(ORFS_WORK)/reports/ihp-sg13g2/kilsyth/base

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(FLOW_CONFIG) \
         WORK_HOME=$(ORFS_WORK) \
         OPENROAD_EXE=$(PNR_EXE) \
         NUM_CORES=$(NUM_CORES) \
         SYNTH_NETLIST_FILES=$(SYNTH_NETLIST) \
         SDC_FILE=$(FLOW_SDC)

FLOORPLAN_INPUTS = $(SYNTH_NETLIST) $(FLOW_SDC) $(FLOW_CONFIG_FILES) \
                   $(addprefix $(PROJECT_DIR)/flow/,floorplan.tcl tracks.tcl \
                     scan_swap.tcl macros.tcl keepout.tcl spare_cells.tcl pdn.tcl \
                     check_floorplan.tcl)
PLACE_INPUTS     = $(LAYOUT_DIR)/floorplan.odb \
                   $(addprefix $(PROJECT_DIR)/flow/,scan_stitch.tcl scan_timing.tcl check_place.tcl)
EXPORT_INPUTS    = $(LAYOUT_DIR)/place.odb \
                   $(addprefix $(PROJECT_DIR)/flow/,export.tcl floorplan_report.tcl)
LEGALIZE_INPUTS  = $(LAYOUT_DIR)/place.odb $(PROJECT_DIR)/flow/scan_enable.tcl
CTS_INPUTS       = $(LAYOUT_DIR)/legalized.odb $(LAYOUT_DIR)/legalized.sdc $(FLOW_SDC) \
                   $(addprefix $(PROJECT_DIR)/flow/,scan_timing.tcl clock_plan.tcl clock_tree.tcl hold_margin.tcl stage_timing.tcl \
                     power_recovery.tcl clock_balance.tcl)
GRT_INPUTS       = $(LAYOUT_DIR)/clock_tree.odb $(LAYOUT_DIR)/clock_tree.sdc \
                   $(addprefix $(PROJECT_DIR)/flow/,scan_timing.tcl global_route.tcl \
                     global_route_timing.tcl stage_timing.tcl)
DRT_INPUTS       = $(LAYOUT_DIR)/global_route.odb $(LAYOUT_DIR)/global_route.sdc
ECO_INPUTS       = $(LAYOUT_DIR)/routed.odb $(LAYOUT_DIR)/routed.sdc \
                   $(addprefix $(PROJECT_DIR)/flow/,eco.tcl scan_timing.tcl hold_margin.tcl stage_timing.tcl \
                     cut_resistance.tcl power_recovery.tcl) \
                   $(PROJECT_DIR)/scripts/spef_scale.py \
                   $(addprefix $(CONSTRAINTS_DIR)/,func.sdc mbist.sdc shift.sdc)
FINISH_INPUTS    = $(LAYOUT_DIR)/eco.odb $(LAYOUT_DIR)/eco.sdc $(PROJECT_DIR)/flow/ports.tcl
GDS_INPUTS       = $(LAYOUT_DIR)/final.def \
                   $(addprefix $(PROJECT_DIR)/flow/,fill.py flatten_extras.py)

.PHONY: floorplan place layout check-targets check-targets-broken FORCE \
        legalize clock-tree global-route detailed-route eco finish gds route
FORCE:

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------
# A stamp is rewritten only when the digest of its inputs changes, so a stage
# reruns on new content and not on a new date.
#
# The stages after placement take from flow/config.mk only the sections named
# in SECTIONS_<stage>, so that a routing setting does not redo the clock tree.
$(LAYOUT_DIR)/%.inputs: FORCE
	@mkdir -p $(@D)
	@test -n "$(PNR_EXE)" || { echo "PNR_EXE is not set: tools/tools.mk is missing"; exit 1; }
	@sha256sum $(INPUTS_$*) > $@.new
	@echo "$(PNR_EXE)" >> $@.new
	@$(if $(SECTIONS_$*),awk -v titles="$(SECTIONS_$*)" \
	  '/^# -+$$/ && before ~ /^# -+$$/ && last ~ /^# / { on = match(substr(last, 3), "^(" titles ")$$") } \
	   on { print } { before = last; last = $$0 }' $(FLOW_CONFIG_FILES) >> $@.new)
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

INPUTS_floorplan = $(FLOORPLAN_INPUTS)
INPUTS_place     = $(PLACE_INPUTS)
INPUTS_export    = $(EXPORT_INPUTS)
INPUTS_legalize  = $(LEGALIZE_INPUTS)
INPUTS_clock_tree = $(CTS_INPUTS)
INPUTS_global_route = $(GRT_INPUTS)
INPUTS_detailed_route = $(DRT_INPUTS)
INPUTS_eco       = $(ECO_INPUTS)
INPUTS_finish    = $(FINISH_INPUTS)
INPUTS_gds       = $(GDS_INPUTS)

SECTIONS_legalize = Libraries and corners|Legalization
SECTIONS_clock_tree = Libraries and corners|Clock tree
SECTIONS_global_route = Libraries and corners|Clock tree|Routing|Global routing
SECTIONS_detailed_route = Libraries and corners|Routing|Detailed routing
SECTIONS_eco     = Libraries and corners|Clock tree|Routing|Detailed routing|ECO
SECTIONS_finish  = Libraries and corners|Finishing
SECTIONS_gds     = Floorplan|Finishing

$(LAYOUT_DIR)/floorplan.inputs: $(SYNTH_NETLIST)
$(LAYOUT_DIR)/place.inputs: $(LAYOUT_DIR)/floorplan.odb
$(LAYOUT_DIR)/export.inputs: $(LAYOUT_DIR)/place.odb
$(LAYOUT_DIR)/legalize.inputs: $(LAYOUT_DIR)/place.odb
$(LAYOUT_DIR)/clock_tree.inputs: $(LAYOUT_DIR)/legalized.odb
$(LAYOUT_DIR)/global_route.inputs: $(LAYOUT_DIR)/clock_tree.odb
$(LAYOUT_DIR)/detailed_route.inputs: $(LAYOUT_DIR)/global_route.odb
$(LAYOUT_DIR)/eco.inputs: $(LAYOUT_DIR)/routed.odb
$(LAYOUT_DIR)/finish.inputs: $(LAYOUT_DIR)/eco.odb
$(LAYOUT_DIR)/gds.inputs: $(LAYOUT_DIR)/final.def

# ------------------------------------------------------------------------------
# Floorplan: pads, scan swap, macros, keep-out, grid
# ------------------------------------------------------------------------------
floorplan: $(LAYOUT_DIR)/floorplan.odb

$(LAYOUT_DIR)/floorplan.odb: $(LAYOUT_DIR)/floorplan.inputs
	rm -rf $(ORFS_RESULTS) $(ORFS_LOGS) $(ORFS_REPORTS)
	mkdir -p $(ORFS_RESULTS)
	cp $(SYNTH_NETLIST) $(ORFS_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	@if grep -E "STA-[0-9]+.*(not found|does nothing)" $(ORFS_LOGS)/1_synth.log $(ORFS_LOGS)/2_1_floorplan.log; then \
	  echo "Constraints name objects that do not exist"; exit 1; fi
	cp $(ORFS_RESULTS)/2_floorplan.odb $@

# ------------------------------------------------------------------------------
# Placement: first placement, scan stitch, global placement
# ------------------------------------------------------------------------------
place: $(LAYOUT_DIR)/place.odb

$(LAYOUT_DIR)/place.odb: $(LAYOUT_DIR)/place.inputs
	rm -f $(ORFS_RESULTS)/3_*
	cp $(LAYOUT_DIR)/floorplan.odb $(ORFS_RESULTS)/2_floorplan.odb
	/usr/bin/time -f "%e" -o $(LAYOUT_DIR)/place.seconds \
	  $(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(ORFS_RESULTS)/scan_chains.txt $(LAYOUT_DIR)/scan_chains.txt
	cp $(ORFS_RESULTS)/3_3_place_gp.odb $@

# ------------------------------------------------------------------------------
# Placed layout: DEF, netlist, floorplan report and picture
# ------------------------------------------------------------------------------
# A derived level names its own pictures.
LAYOUT_PICTURE ?= $(PROJECT_DIR)/doc/layout.png
ROUTED_PICTURE ?= $(PROJECT_DIR)/doc/routed.png
CLOCK_PICTURE  ?= $(PROJECT_DIR)/doc/clock_trees.png

layout: $(LAYOUT_DIR)/placed.def $(LAYOUT_PICTURE)

SPARE_PREFIX = $(word 4,$(shell grep -hE '^export SPARE_PREFIX' $(FLOW_CONFIG_FILES) | tail -1))

$(LAYOUT_DIR)/placed.def: $(LAYOUT_DIR)/export.inputs
	cd $(LAYOUT_DIR) && $(PNR_EXE) -exit -no_init -threads $(NUM_CORES) \
	  $(PROJECT_DIR)/flow/export.tcl > $(LAYOUT_DIR)/export.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/export.log; exit 1; }
	cd $(LAYOUT_DIR) && SPARE_PREFIX=$(SPARE_PREFIX) \
	  $(PNR_EXE) -exit -no_init $(PROJECT_DIR)/flow/floorplan_report.tcl \
	  > $(LAYOUT_DIR)/floorplan_report.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/floorplan_report.log; exit 1; }
	cat $(LAYOUT_DIR)/floorplan.rpt

# The viewer writes full color, which for this picture is four times the size
# of an indexed PNG, so the picture is rewritten with a palette.
$(LAYOUT_PICTURE): $(LAYOUT_DIR)/placed.def $(PROJECT_DIR)/flow/picture.tcl \
                              $(PROJECT_DIR)/scripts/png_palette.py
	cd $(LAYOUT_DIR) && QT_QPA_PLATFORM=offscreen PICTURE=$(LAYOUT_DIR)/layout_full.png \
	  openroad -no_init -exit $(PROJECT_DIR)/flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/picture.log; exit 1; }
	$(PYTHON) $(PROJECT_DIR)/scripts/png_palette.py $(LAYOUT_DIR)/layout_full.png $@
	@test $$(stat -c %s $@) -lt 300000 || { echo "$@ is 300 kB or more"; exit 1; }

# ------------------------------------------------------------------------------
# Legalization: design repair and detailed placement
# ------------------------------------------------------------------------------
legalize: $(LAYOUT_DIR)/legalized.odb

$(LAYOUT_DIR)/legalized.odb: $(LAYOUT_DIR)/legalize.inputs
	rm -f $(ORFS_RESULTS)/3_4_* $(ORFS_RESULTS)/3_5_* $(ORFS_RESULTS)/3_place.*
	cp $(LAYOUT_DIR)/place.odb $(ORFS_RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	mkdir -p $(LAYOUT_DIR)/logs && cp $(ORFS_LOGS)/3_[45]_*.log $(LAYOUT_DIR)/logs/
	cp $(ORFS_RESULTS)/3_place.sdc $(LAYOUT_DIR)/legalized.sdc
	cp $(ORFS_RESULTS)/3_place.odb $@

# ------------------------------------------------------------------------------
# Clock tree, early SRAM branch and repair at both corners
# ------------------------------------------------------------------------------
clock-tree: $(LAYOUT_DIR)/clock_tree.odb

$(LAYOUT_DIR)/clock_tree.odb: $(LAYOUT_DIR)/clock_tree.inputs
	rm -f $(ORFS_RESULTS)/4_*
	cp $(LAYOUT_DIR)/legalized.odb $(ORFS_RESULTS)/3_place.odb
	cp $(LAYOUT_DIR)/legalized.sdc $(ORFS_RESULTS)/3_place.sdc
	$(ORFS) do-4_1_cts do-4_cts
	mkdir -p $(LAYOUT_DIR)/logs && cp $(ORFS_LOGS)/4_1_cts.log $(LAYOUT_DIR)/logs/
	cp $(ORFS_RESULTS)/4_cts.sdc $(LAYOUT_DIR)/clock_tree.sdc
	cp $(ORFS_RESULTS)/4_cts.odb $@

# ------------------------------------------------------------------------------
# Global routing, repair on route estimates and antenna diodes
# ------------------------------------------------------------------------------
global-route: $(LAYOUT_DIR)/global_route.odb

$(LAYOUT_DIR)/global_route.odb: $(LAYOUT_DIR)/global_route.inputs
	rm -f $(ORFS_RESULTS)/5_*
	cp $(LAYOUT_DIR)/clock_tree.odb $(ORFS_RESULTS)/4_cts.odb
	cp $(LAYOUT_DIR)/clock_tree.sdc $(ORFS_RESULTS)/4_cts.sdc
	$(ORFS) do-5_1_grt
	mkdir -p $(LAYOUT_DIR)/logs && cp $(ORFS_LOGS)/5_1_grt.log $(LAYOUT_DIR)/logs/
	-cp $(ORFS_REPORTS)/congestion.rpt $(LAYOUT_DIR)/logs/
	cp $(ORFS_RESULTS)/5_1_grt.sdc $(LAYOUT_DIR)/global_route.sdc
	cp $(ORFS_RESULTS)/5_1_grt.odb $@

# ------------------------------------------------------------------------------
# Detailed routing, antenna repair and filler cells
# ------------------------------------------------------------------------------
detailed-route: $(LAYOUT_DIR)/routed.odb

$(LAYOUT_DIR)/routed.odb: $(LAYOUT_DIR)/detailed_route.inputs
	rm -f $(ORFS_RESULTS)/5_2_* $(ORFS_RESULTS)/5_3_* $(ORFS_RESULTS)/5_route.*
	cp $(LAYOUT_DIR)/global_route.odb $(ORFS_RESULTS)/5_1_grt.odb
	cp $(LAYOUT_DIR)/global_route.sdc $(ORFS_RESULTS)/5_1_grt.sdc
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	mkdir -p $(LAYOUT_DIR)/logs && cp $(ORFS_LOGS)/5_[23]_*.log $(ORFS_REPORTS)/5_route_drc.rpt $(LAYOUT_DIR)/logs/
	cp $(ORFS_RESULTS)/5_route.sdc $(LAYOUT_DIR)/routed.sdc
	cp $(ORFS_RESULTS)/5_route.odb $@

# ------------------------------------------------------------------------------
# ECO on the routed database: timing on extracted wires
# ------------------------------------------------------------------------------
eco: $(LAYOUT_DIR)/eco.odb

# The flow times the functional mode alone. The self-test mode clocks hit-list
# port B from core_clk through the bus multiplexer, and shift mode clocks the
# bus and SPI domains from core_clk through both multiplexers, so the hold of
# each is repaired in a round of its own.
ECO_MODES = func mbist shift

$(LAYOUT_DIR)/eco.odb: $(LAYOUT_DIR)/eco.inputs
	rm -f $(ORFS_RESULTS)/eco* $(ORFS_RESULTS)/5_route.*
	cp $(LAYOUT_DIR)/routed.odb $(ORFS_RESULTS)/5_route.odb
	cp $(LAYOUT_DIR)/routed.sdc $(ORFS_RESULTS)/5_route.sdc
	mkdir -p $(LAYOUT_DIR)/logs
	for mode in $(ECO_MODES); do \
	  cp $(CONSTRAINTS_DIR)/$$mode.sdc $(ORFS_RESULTS)/eco_$$mode.sdc && \
	  ECO_MODE=$$mode $(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_$$mode \
	    > /dev/null && \
	  cp $(ORFS_LOGS)/5_4_eco_$$mode.log $(LAYOUT_DIR)/logs/ || exit 1; \
	done
	grep -h "before\|after " $(LAYOUT_DIR)/logs/5_4_eco_*.log
	cp $(ORFS_RESULTS)/eco.sdc $(LAYOUT_DIR)/eco.sdc
	cp $(ORFS_RESULTS)/eco.odb $@

# ------------------------------------------------------------------------------
# Final database, DEF, netlist and extracted report
# ------------------------------------------------------------------------------
finish: $(LAYOUT_DIR)/final.def

$(LAYOUT_DIR)/final.def: $(LAYOUT_DIR)/finish.inputs
	rm -f $(ORFS_RESULTS)/6_* $(ORFS_RESULTS)/5_route.*
	cp $(LAYOUT_DIR)/eco.odb $(ORFS_RESULTS)/5_route.odb
	cp $(LAYOUT_DIR)/eco.sdc $(ORFS_RESULTS)/5_route.sdc
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	mkdir -p $(LAYOUT_DIR)/logs && cp $(ORFS_LOGS)/6_report.log $(LAYOUT_DIR)/logs/
	cp $(ORFS_REPORTS)/6_finish.rpt $(LAYOUT_DIR)/finish.rpt
	cp $(ORFS_RESULTS)/6_final.odb $(LAYOUT_DIR)/final.odb
	cp $(ORFS_RESULTS)/6_final.sdc $(LAYOUT_DIR)/final.sdc
	cp $(ORFS_RESULTS)/6_final.v $(LAYOUT_DIR)/final.v
	cp $(ORFS_RESULTS)/6_final.def $@

# ------------------------------------------------------------------------------
# GDS: cells, pads and SRAMs merged, seal ring and fill
# ------------------------------------------------------------------------------
# The kit's seal ring script runs in KLayout with the kit's own technology,
# which it finds through PDK and KLAYOUT_PATH.
KIT_KLAYOUT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_SCRIPTS = $(KIT_KLAYOUT)/tech/scripts
KIT_ENV     = PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT)
DIE_SIDE    = $(word 3,$(shell grep -hE '^export DIE_AREA' $(FLOW_CONFIG_FILES) | tail -1 | cut -d= -f2))

# The keep-out is the 200 um square at the core's south-west corner, as
# flow/keepout.tcl draws it.
KEEP_OUT    = $(shell awk '/^export CORE_AREA/ { print $$4, $$5, $$4 + 200, $$5 + 200 }' \
                $(FLOW_CONFIG_FILES))

gds: $(LAYOUT_DIR)/final.gds

$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/gds.inputs
	$(KIT_ENV) klayout -n sg13g2 -zz -r $(KIT_SCRIPTS)/sealring.py \
	  -rd width=$(DIE_SIDE) -rd height=$(DIE_SIDE) -rd output=$(LAYOUT_DIR)/seal_ring.gds \
	  > $(LAYOUT_DIR)/seal_ring.log 2>&1 || { tail -20 $(LAYOUT_DIR)/seal_ring.log; exit 1; }
	cp $(LAYOUT_DIR)/final.def $(ORFS_RESULTS)/6_final.def
	$(ORFS) SEAL_GDS=$(LAYOUT_DIR)/seal_ring.gds do-gds
	mkdir -p $(LAYOUT_DIR)/logs && cp $(ORFS_LOGS)/6_1_merge.log $(LAYOUT_DIR)/logs/
	klayout -zz -r $(PROJECT_DIR)/flow/fill.py -rd input=$(ORFS_RESULTS)/6_final.gds \
	  -rd output=$(LAYOUT_DIR)/filled.gds -rd keepout="$(KEEP_OUT)" \
	  > $(LAYOUT_DIR)/fill.log 2>&1 || { tail -20 $(LAYOUT_DIR)/fill.log; exit 1; }
	tail -10 $(LAYOUT_DIR)/fill.log
	klayout -zz -r $(PROJECT_DIR)/flow/flatten_extras.py -rd input=$(LAYOUT_DIR)/filled.gds -rd output=$@
	rm $(LAYOUT_DIR)/filled.gds

# ------------------------------------------------------------------------------
# Routed layout: GDS and picture
# ------------------------------------------------------------------------------
route: $(LAYOUT_DIR)/final.gds $(ROUTED_PICTURE) $(CLOCK_PICTURE)

$(ROUTED_PICTURE): $(LAYOUT_DIR)/final.def $(PROJECT_DIR)/flow/routed_picture.tcl \
                              $(PROJECT_DIR)/scripts/png_palette.py
	cd $(LAYOUT_DIR) && QT_QPA_PLATFORM=offscreen PICTURE=$(LAYOUT_DIR)/routed_full.png \
	  openroad -no_init -exit $(PROJECT_DIR)/flow/routed_picture.tcl > $(LAYOUT_DIR)/routed_picture.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/routed_picture.log; exit 1; }
	$(PYTHON) $(PROJECT_DIR)/scripts/png_palette.py $(LAYOUT_DIR)/routed_full.png $@
	@test $$(stat -c %s $@) -lt 300000 || { echo "$@ is 300 kB or more"; exit 1; }

# ------------------------------------------------------------------------------
# Floorplan and scan targets
# ------------------------------------------------------------------------------
check-targets: check-targets-broken
	$(PYTHON) $(PROJECT_DIR)/scripts/check_targets.py \
	  --def $(LAYOUT_DIR)/placed.def \
	  --config $(PROJECT_DIR)/flow/config.mk \
	  --chains $(LAYOUT_DIR)/scan_chains.txt \
	  --report $(LAYOUT_DIR)/floorplan.rpt \
	  --pins $(PROJECT_DIR)/doc/interface.rst

# The broken case must fail, and with each of the faults it was built with,
# so the check is seen to catch them before it judges the real layout.
check-targets-broken:
	@mkdir -p $(LAYOUT_DIR)
	@cases=$(PROJECT_DIR)/tests/cases/targets; \
	if $(PYTHON) $(PROJECT_DIR)/scripts/check_targets.py \
	     --def $$cases/broken.def --config $$cases/broken_config.mk \
	     --chains $$cases/broken_chains.txt --report $$cases/broken_floorplan.rpt \
	     --pins $(PROJECT_DIR)/doc/interface.rst > $(LAYOUT_DIR)/targets_broken.log 2>&1; then \
	  cat $(LAYOUT_DIR)/targets_broken.log; echo "The broken case passed the target check"; exit 1; fi; \
	cat $(LAYOUT_DIR)/targets_broken.log; \
	for fault in keep-out orientation side layer chains utilization spares; do \
	  grep -q "FAIL.*$$fault" $(LAYOUT_DIR)/targets_broken.log \
	    || { echo "The broken case did not fail on $$fault"; exit 1; }; done; \
	for fault in "is not tied" "is not fixed" "not the mix" "outside 1.5 to 2.5" "drives net" \
	    "macro halo or a channel mouth" "from the nearest spare group" "is in a scan chain"; do \
	  grep -q "$$fault" $(LAYOUT_DIR)/targets_broken.log \
	    || { echo "The broken case did not fail with \"$$fault\""; exit 1; }; done
