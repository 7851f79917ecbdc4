# ============================================================================
# eco1.mk
# Metal revision 1 on the base revision's database
# ============================================================================

ECO1_DIR     := $(PROJECT_DIR)/build/eco1
ECO1_SRC     := $(ECO1_DIR)/src
ECO1_CONFIG  := signoff/kilsyth_eco1.toml
ECO1_PATCHES := eco/eco1/rtl.patch eco/eco1/tb.patch

.PHONY: eco1-sources eco1-function eco1-plan eco1-metal-fix

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# The frozen RTL, bench, model and design description are copied and patched,
# and the paths of the copied description are moved into the copy.
$(ECO1_DIR)/src.inputs: FORCE
	@mkdir -p $(@D)
	@cd $(PROJECT_DIR) && find rtl tb model design.json eco/eco1.mk $(ECO1_PATCHES) -type f | sort | xargs sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO1_SRC)/design.json: $(ECO1_DIR)/src.inputs
	rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	cd $(PROJECT_DIR) && cp -r rtl tb model design.json $(ECO1_SRC)/
	cd $(PROJECT_DIR) && for patch in $(ECO1_PATCHES); do \
	  patch -p1 -s -N --fuzz=0 --no-backup-if-mismatch -d $(ECO1_SRC) < $$patch || exit 1; done
	sed -i -E 's#"(rtl|tb|model)/#"build/eco1/src/\1/#' $@

eco1-sources: $(ECO1_SRC)/design.json

# Bench and design rules on the patched RTL
eco1-function: eco1-sources
	signoff run $(ECO1_CONFIG) -j $(JOBS) --only lock,design,bench --out $(SIGNOFF_OUT)/eco1_function

# ----------------------------------------------------------------------------
# Metal fix on the base revision's final database
# ----------------------------------------------------------------------------

ECO1_ORFS    = $(ORFS) FLOW_VARIANT=eco1
ECO1_RESULTS = $(ORFS_WORK)/results/ihp-sg13g2/kilsyth/eco1
ECO1_LOGS    = $(ORFS_WORK)/logs/ihp-sg13g2/kilsyth/eco1
ECO1_REPORTS = $(ORFS_WORK)/reports/ihp-sg13g2/kilsyth/eco1

$(ECO1_DIR)/metal_fix.inputs: $(LAYOUT_DIR)/final.odb FORCE
	@mkdir -p $(@D)
	@cd $(PROJECT_DIR) && sha256sum $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.sdc \
	  eco/eco1/fix.tcl eco/eco1/metal_fix.tcl flow/config.mk > $@.new
	@echo "$(PNR_EXE)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ECO_PLAN_ONLY=1 stops after the choice of spares and prints it.
eco1-plan: $(LAYOUT_DIR)/final.odb
	mkdir -p $(ECO1_RESULTS)
	cp $(LAYOUT_DIR)/final.odb $(ECO1_RESULTS)/5_route.odb
	cp $(LAYOUT_DIR)/final.sdc $(ECO1_RESULTS)/5_route.sdc
	ECO_PLAN_ONLY=1 $(ECO1_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/eco/eco1/metal_fix.tcl \
	  RUN_LOG_NAME_STEM=eco1_plan > /dev/null
	grep "^ECO:" $(ECO1_LOGS)/eco1_plan.log

$(ECO1_DIR)/metal_fix.odb: $(ECO1_DIR)/metal_fix.inputs
	rm -rf $(ECO1_RESULTS) && mkdir -p $(ECO1_RESULTS) $(ECO1_DIR)/logs
	cp $(LAYOUT_DIR)/final.odb $(ECO1_RESULTS)/5_route.odb
	cp $(LAYOUT_DIR)/final.sdc $(ECO1_RESULTS)/5_route.sdc
	$(ECO1_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/eco/eco1/metal_fix.tcl \
	  RUN_LOG_NAME_STEM=eco1_metal_fix > /dev/null
	cp $(ECO1_LOGS)/eco1_metal_fix.log $(ECO1_DIR)/logs/
	grep "^ECO:\|before\|after " $(ECO1_DIR)/logs/eco1_metal_fix.log
	cp $(ECO1_RESULTS)/metal_fix.odb $@

eco1-metal-fix: $(ECO1_DIR)/metal_fix.odb

# ----------------------------------------------------------------------------
# Final database and GDS of the metal revision
# ----------------------------------------------------------------------------

$(ECO1_DIR)/final.def: $(ECO1_DIR)/metal_fix.odb
	rm -f $(ECO1_RESULTS)/6_* $(ECO1_RESULTS)/5_route.*
	cp $(ECO1_DIR)/metal_fix.odb $(ECO1_RESULTS)/5_route.odb
	cp $(LAYOUT_DIR)/final.sdc $(ECO1_RESULTS)/5_route.sdc
	$(ECO1_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	cp $(ECO1_LOGS)/6_report.log $(ECO1_DIR)/logs/
	cp $(ECO1_REPORTS)/6_finish.rpt $(ECO1_DIR)/finish.rpt
	cp $(ECO1_RESULTS)/6_final.odb $(ECO1_DIR)/final.odb
	cp $(ECO1_RESULTS)/6_final.sdc $(ECO1_DIR)/final.sdc
	cp $(ECO1_RESULTS)/6_final.v $(ECO1_DIR)/final.v
	cp $(ECO1_RESULTS)/6_final.def $@

$(ECO1_DIR)/final.odb $(ECO1_DIR)/final.v $(ECO1_DIR)/final.sdc: $(ECO1_DIR)/final.def ;

# The seal ring and the fill are drawn as for the base revision, so the
# fill's Activ and GatPoly, which follow the cell outlines, come out equal.
$(ECO1_DIR)/final.gds: $(ECO1_DIR)/final.def $(LAYOUT_DIR)/final.gds
	cp $(ECO1_DIR)/final.def $(ECO1_RESULTS)/6_final.def
	$(ECO1_ORFS) SEAL_GDS=$(LAYOUT_DIR)/seal_ring.gds do-gds
	cp $(ECO1_LOGS)/6_1_merge.log $(ECO1_DIR)/logs/
	klayout -zz -r $(PROJECT_DIR)/flow/fill.py -rd input=$(ECO1_RESULTS)/6_final.gds \
	  -rd output=$(ECO1_DIR)/filled.gds -rd keepout="$(KEEP_OUT)" \
	  > $(ECO1_DIR)/fill.log 2>&1 || { tail -20 $(ECO1_DIR)/fill.log; exit 1; }
	tail -10 $(ECO1_DIR)/fill.log
	klayout -zz -r $(PROJECT_DIR)/flow/flatten_extras.py -rd input=$(ECO1_DIR)/filled.gds -rd output=$@
	rm $(ECO1_DIR)/filled.gds

.PHONY: eco1-layout
eco1-layout: $(ECO1_DIR)/final.gds

# ----------------------------------------------------------------------------
# Hand-off views and own checks of the metal revision
# ----------------------------------------------------------------------------

# The checks and views of the base revision run again on the revision's
# build folder, whose final files only this include may remake.
# Every file that the base flow would make in the revision's folder is
# marked old, so that no target started there can run a stage of the base
# layout on it. Only the targets named below were run this way.
ECO1_FINAL = $(addprefix $(ECO1_DIR)/final.,def odb v sdc gds)
ECO1_KEPT  = $(ECO1_FINAL) $(addprefix $(ECO1_DIR)/,synth.v scan_chains.txt metal_fix.odb placed.def \
               floorplan.odb place.odb legalized.odb clock_tree.odb global_route.odb routed.odb eco.odb \
               base_files.stamp $(ECO1_BASE_FILES))
ECO1_MAKE  = $(MAKE) --no-print-directory BUILD_DIR=$(ECO1_DIR) HANDOFF_DIR=$(ECO1_DIR)/handoff \
               SIGNOFF_NAME=kilsyth_eco1 $(addprefix -o ,$(ECO1_KEPT))

# The figures report reads the base revision's stage logs, and the scan
# check its chain list, which the fix leaves as they are.
ECO1_BASE_FILES = $(addprefix logs/,4_1_cts.log 5_1_grt.log 5_2_route.log \
                    5_4_eco_func.log 5_4_eco_mbist.log 5_4_eco_shift.log) scan_chains.txt

$(ECO1_DIR)/base_files.stamp: $(addprefix $(LAYOUT_DIR)/,$(ECO1_BASE_FILES))
	mkdir -p $(ECO1_DIR)/logs
	cd $(LAYOUT_DIR) && cp --parents $(ECO1_BASE_FILES) $(ECO1_DIR)/
	touch $@

.PHONY: eco1-handoff eco1-signoff-run eco1-own-checks

eco1-handoff: $(ECO1_FINAL) $(ECO1_DIR)/base_files.stamp
	$(ECO1_MAKE) handoff

eco1-signoff-run:
	signoff run $(ECO1_CONFIG) -j $(JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/kilsyth_eco1

# The base layer check compares the revision's GDS with the base revision's,
# so it runs in the base build's context.
eco1-own-checks: $(ECO1_FINAL) $(ECO1_DIR)/base_files.stamp
	$(ECO1_MAKE) -k scan-shift reset-x bist-gate check-clock-targets check-current; \
	  status=$$?; $(MAKE) --no-print-directory -k check-base-layers eco1-equiv || exit 1; exit $$status

# ----------------------------------------------------------------------------
# Timing of every mode before and after the fix
# ----------------------------------------------------------------------------

# One session for each mode and database, so that no constraint of one mode
# stays loaded in the next.
$(ECO1_DIR)/mode_timing.rpt: $(ECO1_DIR)/metal_fix.odb eco/eco1/mode_timing.tcl
	cp $(LAYOUT_DIR)/final.odb $(ECO1_RESULTS)/timing_before.odb
	cp $(ECO1_DIR)/metal_fix.odb $(ECO1_RESULTS)/timing_after.odb
	rm -f $@.new
	for mode in func mbist shift; do \
	  cp $(PROJECT_DIR)/constraints/$$mode.sdc $(ECO1_RESULTS)/timing_$$mode.sdc; \
	  for label in before after; do \
	    TIMING_MODE=$$mode TIMING_LABEL=$$label TIMING_DB=timing_$$label.odb \
	      $(ECO1_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/eco/eco1/mode_timing.tcl \
	      RUN_LOG_NAME_STEM=eco1_timing_$${mode}_$$label > /dev/null || exit 1; \
	    grep -E "^$$mode +$$label " $(ECO1_LOGS)/eco1_timing_$${mode}_$$label.log >> $@.new; \
	  done; \
	done
	mv $@.new $@
	cat $@

.PHONY: eco1-timing
eco1-timing: $(ECO1_DIR)/mode_timing.rpt

# ----------------------------------------------------------------------------
# Picture of the used spares
# ----------------------------------------------------------------------------

$(PROJECT_DIR)/doc/eco1_spares.png: $(ECO1_DIR)/final.def $(PROJECT_DIR)/eco/eco1/spares_picture.tcl \
                                   $(PROJECT_DIR)/scripts/png_palette.py
	cd $(ECO1_DIR) && QT_QPA_PLATFORM=offscreen PICTURE=$(ECO1_DIR)/spares_full.png \
	  openroad -gui -no_init -exit $(PROJECT_DIR)/eco/eco1/spares_picture.tcl > $(ECO1_DIR)/spares_picture.log 2>&1 \
	  || { tail -20 $(ECO1_DIR)/spares_picture.log; exit 1; }
	grep "^Used spares: 19$$" $(ECO1_DIR)/spares_picture.log
	$(PYTHON) $(PROJECT_DIR)/scripts/png_palette.py $(ECO1_DIR)/spares_full.png $@
	@test $$(stat -c %s $@) -lt 300000 || { echo "$@ is 300 kB or more"; exit 1; }

eco1-layout: $(PROJECT_DIR)/doc/eco1_spares.png
