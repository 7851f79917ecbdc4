# ==============================================================================
# kilsyth_150.mk
# Layout, views and checks of the 150 MHz grade
# ==============================================================================

G150_DIR    := $(PROJECT_DIR)/build/kilsyth_150
G150_CONFIG := signoff/kilsyth_150.toml

# Clock tree targets of the grade (layout notes, section 10.3)
G150_CLOCK_TARGETS = --insertion 1.80 --skew 0.31 --sram-lead 0.6 1.1 --core-levels 7

# The grade runs the chip's stages in its own build folder, with its own
# settings, constraints and pictures.
G150_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(G150_DIR) \
              FLOW_CONFIG=$(PROJECT_DIR)/flow/config_150.mk \
              FLOW_CONFIG_FILES="$(PROJECT_DIR)/flow/config.mk $(PROJECT_DIR)/flow/config_150.mk" \
              CONSTRAINTS_DIR=$(PROJECT_DIR)/constraints/kilsyth_150 \
              SYNTH_NETLIST=$(G150_DIR)/synth.v \
              LAYOUT_PICTURE=$(PROJECT_DIR)/doc/layout_150.png \
              ROUTED_PICTURE=$(G150_DIR)/routed.png \
              CLOCK_PICTURE=$(G150_DIR)/clock_trees.png \
              HANDOFF_DIR=$(G150_DIR)/handoff SIGNOFF_NAME=kilsyth_150 \
              BIST_GATE_OUT=$(PROJECT_DIR)/build/bist_gate_150 \
              CLOCK_TARGETS="$(G150_CLOCK_TARGETS)" \
              CLOCK_TARGETS_BROKEN=$(PROJECT_DIR)/tests/cases/clock_targets/broken_150_route_figures.rpt \
              -o $(G150_DIR)/synth.v

.PHONY: g150-function g150-place g150-layout g150-route g150-handoff g150-early g150-equiv \
        g150-signoff-run g150-own-checks g150-check-targets

# ------------------------------------------------------------------------------
# Design description
# ------------------------------------------------------------------------------
# Metal revision 1's description, with the grade's core clock, from which the
# bench takes its period, and the grade's layout settings and constraints.
G150_PERIOD := 6.667

$(G150_DIR)/design.json: $(ECO1_SRC)/design.json $(PROJECT_DIR)/flow/kilsyth_150.mk
	mkdir -p $(@D)
	python3 -c 'import json, sys; \
	  design = json.load(open(sys.argv[1])); \
	  clock = design["clocks"][0]; \
	  assert clock["port"] == "core_clk", clock; \
	  clock["period_ns"] = clock["target_ns"] = float(sys.argv[2]); \
	  design["flow"] = {"config": "flow/config_150.mk", "sdc": ["constraints/kilsyth_150/func.sdc"]}; \
	  json.dump(design, open(sys.argv[3], "w"), indent=2)' $< $(G150_PERIOD) $@

# ------------------------------------------------------------------------------
# Bench and design rules on the patched RTL at the grade's period
# ------------------------------------------------------------------------------
g150-function: $(G150_DIR)/design.json
	signoff run $(G150_CONFIG) -j $(JOBS) --only lock,design,bench --out $(SIGNOFF_OUT)/kilsyth_150_function

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------
g150-place: $(G150_DIR)/synth.v
	$(G150_MAKE) layout

g150-layout: $(G150_DIR)/synth.v
	$(G150_MAKE) layout route

g150-handoff: g150-layout
	$(G150_MAKE) handoff

# Constraints against the limits on the placed database
g150-early: g150-place
	signoff run $(G150_CONFIG) -j $(JOBS) --early $(G150_DIR)/placed.def --out $(SIGNOFF_OUT)/kilsyth_150_early

g150-check-targets: g150-place
	$(G150_MAKE) check-targets

# The placed netlist against the patched RTL
g150-equiv: g150-place
	$(MAKE) --no-print-directory equiv BUILD_DIR=$(G150_DIR) \
	  EQUIV_NETLIST=$(G150_DIR)/placed.v RTL_FILES="$(ECO1_RTL_FILES)" -o $(G150_DIR)/synth.v

# ------------------------------------------------------------------------------
# Sign-off and own checks
# ------------------------------------------------------------------------------
g150-signoff-run: $(G150_DIR)/design.json
	signoff run $(G150_CONFIG) -j $(JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/kilsyth_150

# The self-test bench of the routed netlist runs at the grade's period from a
# copy whose core period alone is changed.
G150_BIST_DIR := $(G150_DIR)/gate_bist

$(G150_BIST_DIR)/files.f: $(PROJECT_DIR)/tb/gate_bist/files.f $(PROJECT_DIR)/tb/gate_bist/gate_bist_tb.sv
	mkdir -p $(@D)
	sed 's/^  localparam realtime CORE_PERIOD = 7.5;$$/  localparam realtime CORE_PERIOD = $(G150_PERIOD);/' \
	  $(PROJECT_DIR)/tb/gate_bist/gate_bist_tb.sv > $(@D)/gate_bist_tb.sv
	diff $(PROJECT_DIR)/tb/gate_bist/gate_bist_tb.sv $(@D)/gate_bist_tb.sv | grep -c "^>" | grep -qx 1
	sed 's|^tb/gate_bist/gate_bist_tb.sv$$|$(@D)/gate_bist_tb.sv|' $(PROJECT_DIR)/tb/gate_bist/files.f > $@
	grep -qx "$(@D)/gate_bist_tb.sv" $@

g150-own-checks: $(G150_BIST_DIR)/files.f
	$(G150_MAKE) BIST_FILES=$(G150_BIST_DIR)/files.f -k \
	  scan-shift reset-x bist-gate check-targets check-clock-targets check-bond-map check-current; \
	  status=$$?; $(MAKE) --no-print-directory g150-pattern || exit 1; exit $$status

# ------------------------------------------------------------------------------
# Tester pattern
# ------------------------------------------------------------------------------
# The chip's pattern is generated and replayed on the grade's routed netlist
# by the chip's benches, which run at 7.5 ns without delays. The vectors
# count cycles, so the grade's pattern is a copy for a tester cycle of
# 6.667 ns, written only if the SPI and output timing hold at that cycle. A
# cycle of 6.0 ns must fail that check.
G150_PATTERN_OUT := $(G150_DIR)/pattern
G150_OUTPUT_BOUND := 13.333

.PHONY: g150-pattern
g150-pattern:
	$(G150_MAKE) PATTERN_OUT=$(G150_PATTERN_OUT) pattern
	$(PYTHON) $(PROJECT_DIR)/scripts/bist_pattern.py retime $(G150_PATTERN_OUT)/kilsyth_bist.pat \
	  $(G150_PATTERN_OUT)/kilsyth_150_bist.pat --period $(G150_PERIOD) --output-bound $(G150_OUTPUT_BOUND)
	@if $(PYTHON) $(PROJECT_DIR)/scripts/bist_pattern.py retime $(G150_PATTERN_OUT)/kilsyth_bist.pat \
	     $(G150_PATTERN_OUT)/broken.pat --period 6.0 --output-bound 12.0 > $(G150_PATTERN_OUT)/broken.log 2>&1; then \
	  cat $(G150_PATTERN_OUT)/broken.log; echo "The pattern was retimed to 6.0 ns"; exit 1; fi
	@grep -q "^FAIL spi_sck period" $(G150_PATTERN_OUT)/broken.log \
	  || { cat $(G150_PATTERN_OUT)/broken.log; echo "The 6.0 ns cycle did not fail on the spi_sck period"; exit 1; }
	@echo "g150-pattern: the 6.0 ns cycle failed as it must"

# Any stage or check of the chip's flow on the grade's build, for example
# g150-do-clock-tree
g150-do-%: $(G150_DIR)/synth.v
	$(G150_MAKE) $*

# ------------------------------------------------------------------------------
# Failing endpoints by class
# ------------------------------------------------------------------------------
# Each routed layout is timed at the grade's period in every mode, at the
# slow and fast corners, with the extraction of its last sign-off run. The
# start is release 1.3's layout with the extraction of its sign-off run.
# $(1) DEF, $(2) extraction folder, $(3) report
define class_table
rm -f $(3).new
for mode in func mbist shift; do \
  CLASS_MODE=$$mode CLASS_DEF=$(1) CLASS_SDC=$(PROJECT_DIR)/constraints/kilsyth_150/$$mode.sdc \
  CLASS_SPEF_SLOW=$(2)/slow_1p08V_125C.spef CLASS_SPEF_FAST=$(2)/fast_1p32V_m40C.spef \
  CLASS_REPORT=$(3).new PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) \
  $(PNR_EXE) -exit -no_init -threads $(NUM_CORES) $(PROJECT_DIR)/flow/class_timing.tcl \
    > $(3).$$mode.log 2>&1 || { tail -20 $(3).$$mode.log; exit 1; }; \
done
mv $(3).new $(3)
grep -v "endpoints     0" $(3)
endef

.PHONY: g150-class-start g150-class-table
g150-class-start:
	mkdir -p $(G150_DIR)
	$(call class_table,$(LAYOUT_DIR)/final.def,$(SIGNOFF_OUT)/kilsyth/parasitics,$(G150_DIR)/class_start.rpt)

g150-class-table:
	$(call class_table,$(G150_DIR)/final.def,$(SIGNOFF_OUT)/kilsyth_150/parasitics,$(G150_DIR)/class_table.rpt)

# ------------------------------------------------------------------------------
# Synchronizer MTBF
# ------------------------------------------------------------------------------
# The flop's fit and the resolution times of the grade's routed database,
# with the extraction of its last sign-off run
.PHONY: g150-mtbf
g150-mtbf:
	$(MAKE) --no-print-directory mtbf MTBF_DIR=$(G150_DIR)/mtbf MTBF_DEF=$(G150_DIR)/final.def \
	  MTBF_SPEF=$(SIGNOFF_OUT)/kilsyth_150/parasitics/slow_1p08V_125C.spef
