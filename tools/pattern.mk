# ============================================================================
# pattern.mk
# Memory self-test pattern for the tester
# ============================================================================

PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
ifndef SIM_POPPY
include $(PROJECT_DIR)/tools/tools.mk
endif

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

PYTHON          ?= python3
PDK_ROOT        ?= /opt/pdk
KIT_REF         ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
PATTERN_NETLIST ?= $(BUILD_DIR)/final.v
PATTERN_OUT     ?= $(PROJECT_DIR)/build/pattern
PATTERN_SEED    ?= 1

# The fault replay injects one fault into every memory, a different class
# in each, and every memory must then be reported at its first failing
# address. The flipped copy inverts the expected bit 0 of BIST_CYCLES.
PATTERN_CASE    ?= rotation-1
PATTERN_FLIP    ?= BIST_CYCLES data 0

PATTERN         := $(PATTERN_OUT)/kilsyth_bist.pat
PATTERN_FLIPPED := $(PATTERN_OUT)/kilsyth_bist_flipped.pat
PATTERN_RUNS    := $(PATTERN_OUT)/replay
PATTERN_SCRIPT  := $(PROJECT_DIR)/scripts/bist_pattern.py
PATTERN_BENCH   := $(PROJECT_DIR)/tb/pattern/files.f $(wildcard $(PROJECT_DIR)/tb/pattern/*.sv)

# The kit cell models carry zero delays only, so specify blocks are left out.
# The bench's SRAM models take the macro names in place of the kit's own.
PATTERN_SIM = $(SIM_POPPY) sim --timescale 1ns/1ps --seed $(PATTERN_SEED) --threads 4 -nospecify \
                rtl/kilsyth_pkg.sv -f tb/pattern/files.f \
                $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                $(PATTERN_NETLIST) --cache $(PATTERN_OUT)/cache

PATTERN_RTL_SIM = $(SIM_POPPY) sim --timescale 1ns/1ps --seed $(PATTERN_SEED) --threads 4 -DFUNCTIONAL \
                    $(RTL_FILES) tb/kit_cells.v -f tb/pattern/files.f --cache $(PATTERN_OUT)/cache_rtl

# ----------------------------------------------------------------------------
# Generation from the routed netlist
# ----------------------------------------------------------------------------

$(PATTERN_OUT)/stimulus.pat: $(PATTERN_SCRIPT)
	@mkdir -p $(PATTERN_OUT)
	$(PYTHON) $(PATTERN_SCRIPT) stimulus $@

$(PATTERN): $(PATTERN_OUT)/stimulus.pat $(PATTERN_NETLIST) $(PATTERN_BENCH)
	rm -f $@ $(PATTERN_OUT)/response.txt
	cd $(PROJECT_DIR) && $(PATTERN_SIM) --top pattern_generate_tb \
	  +stimulus=$(PATTERN_OUT)/stimulus.pat +response=$(PATTERN_OUT)/response.txt \
	  > $(PATTERN_OUT)/generate.log 2>&1 || { tail -20 $(PATTERN_OUT)/generate.log; exit 1; }
	grep "^pattern generate" $(PATTERN_OUT)/generate.log
	$(PYTHON) $(PATTERN_SCRIPT) build $(PATTERN_OUT)/stimulus.pat $(PATTERN_OUT)/response.txt $@ \
	  > $(PATTERN_OUT)/build.log; status=$$?; cat $(PATTERN_OUT)/build.log; \
	  test $$status -eq 0 || { rm -f $@; exit 1; }

$(PATTERN_FLIPPED): $(PATTERN) $(PATTERN_SCRIPT)
	$(PYTHON) $(PATTERN_SCRIPT) flip $(PATTERN) $@ --pin spi_miso --label "$(PATTERN_FLIP)"

# ----------------------------------------------------------------------------
# Replays with their logs, mismatch lists and exit status
# ----------------------------------------------------------------------------

# $(1) run name, $(2) simulator command, $(3) pattern, $(4) further plusargs.
# The recipe records the exit status and never fails, so that the runs that
# must fail can be judged afterwards.
define pattern_run
@mkdir -p $(PATTERN_RUNS)
@echo "pattern replay: $(1)"
@cd $(PROJECT_DIR) && $(2) --top pattern_replay_tb +pattern=$(3) \
  +mismatches=$(PATTERN_RUNS)/$(1).mismatches $(4) > $(PATTERN_RUNS)/$(1).log 2>&1; \
  printf 'status %d\n' $$? > $(PATTERN_RUNS)/$(1).status
endef

# Reads, decoded failures, the first mismatches of each pin and the verdict
define pattern_summary
@grep -E "^(INJECTED|FAILED|UNKNOWN|UNFINISHED|MISMATCH|ERROR)" $(PATTERN_RUNS)/$(1).log || true
@sed -n '/^register/,/^pattern replay/p' $(PATTERN_RUNS)/$(1).log
endef

$(PATTERN_RUNS)/replay.status: $(PATTERN) FORCE
	$(call pattern_run,replay,$(PATTERN_SIM),$(PATTERN))

$(PATTERN_RUNS)/flipped.status: $(PATTERN_FLIPPED) FORCE
	$(call pattern_run,flipped,$(PATTERN_SIM),$(PATTERN_FLIPPED))

$(PATTERN_RUNS)/fault.status: $(PATTERN) FORCE
	$(call pattern_run,fault,$(PATTERN_SIM),$(PATTERN),+bist_case=$(PATTERN_CASE))

$(PATTERN_RUNS)/rtl.status: $(PATTERN) FORCE
	$(call pattern_run,rtl,$(PATTERN_RTL_SIM),$(PATTERN))

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: pattern pattern-generate pattern-replay pattern-flipped pattern-fault pattern-rtl

# Each replay takes four threads, so they never run side by side. The two
# replays that must fail are judged even when the plain replay fails.
.NOTPARALLEL: pattern-flipped pattern-fault

pattern:
	$(MAKE) --no-print-directory -k -j1 pattern-replay pattern-flipped pattern-fault

pattern-generate: $(PATTERN)

pattern-replay: $(PATTERN_RUNS)/replay.status
	$(call pattern_summary,replay)
	@grep -q "^status 0$$" $< && grep -q "^pattern replay: PASS" $(PATTERN_RUNS)/replay.log \
	  || { echo "pattern-replay: FAIL"; exit 1; }
	@echo "pattern-replay: PASS"

pattern-flipped: $(PATTERN_RUNS)/replay.status $(PATTERN_RUNS)/flipped.status
	$(call pattern_summary,flipped)
	$(PYTHON) $(PATTERN_SCRIPT) expect-flip $(PATTERN_RUNS) --pattern $(PATTERN) --flipped $(PATTERN_FLIPPED)

pattern-fault: $(PATTERN_RUNS)/replay.status $(PATTERN_RUNS)/fault.status
	$(call pattern_summary,fault)
	$(PYTHON) $(PATTERN_SCRIPT) expect-fault $(PATTERN_RUNS) --pattern $(PATTERN)

# The same pattern on the RTL of the working tree
pattern-rtl: $(PATTERN_RUNS)/rtl.status
	$(call pattern_summary,rtl)
	@grep -q "^status 0$$" $< && grep -q "^pattern replay: PASS" $(PATTERN_RUNS)/rtl.log \
	  || { echo "pattern-rtl: FAIL"; exit 1; }
	@echo "pattern-rtl: PASS"
