# ============================================================================
# sim.mk
# Unit benches and the chip bench in the simulator
# ============================================================================

SIM_CACHE ?= $(PROJECT_DIR)/build/sim
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

UNIT_SIM = $(SIM_POPPY) sim --timescale 1ns/1ps --seed 1

.PHONY: unit-ports unit-alloc unit-engine unit-bist

unit-ports:
	$(UNIT_SIM) -F tests/cases/ports/files.f --top ports_tb --cache $(SIM_CACHE)/ports

unit-alloc:
	$(UNIT_SIM) -f tests/cases/alloc/files.f --top alloc_tb --cache $(SIM_CACHE)/alloc

unit-engine:
	$(UNIT_SIM) -f tests/cases/engine/engine.f tb/kit_cells.v -DFUNCTIONAL \
	  $(SRAM_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	  $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	  --top engine_tb --cache $(SIM_CACHE)/engine

unit-bist:
	$(UNIT_SIM) -f tests/cases/bist/files.f --top bist_tb --cache $(SIM_CACHE)/bist
	$(UNIT_SIM) -f tests/cases/bist/kit_files.f -DFUNCTIONAL \
	  $(SRAM_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	  $(SRAM_MODELS)/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
	  $(SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	  $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	  $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	  --top bist_kit_tb --cache $(SIM_CACHE)/bist_kit

# ----------------------------------------------------------------------------
# Chip bench from random two-state starts
# ----------------------------------------------------------------------------

# Every run of design.json, once for each start seed, with the chip in two
# states from drawn register values and the bench itself in four. The
# traffic seed stays at 1, so a failure points at the start state alone.
# The simulator exits 0 on BENCH FAIL, so each log is judged by its lines.
BENCH_RANDOM_SEEDS ?= 1 2 3 4 5 6 7 8
BENCH_RANDOM_DIR   ?= $(SIM_CACHE)/bench_random
BENCH_RANDOM_FILES ?= tb/files.f

BENCH_RANDOM_SIM = $(SIM_POPPY) sim --timescale 1ns/1ps --seed 1 --threads 1 --build-threads 2 \
                     -f $(BENCH_RANDOM_FILES) --top kilsyth_tb \
                     --two-state-module kilsyth_top --cache $(BENCH_RANDOM_DIR)/cache

.PHONY: bench-random

bench-random:
	@rm -rf $(BENCH_RANDOM_DIR)/logs
	@mkdir -p $(BENCH_RANDOM_DIR)/logs
	@cd $(PROJECT_DIR) && python3 -c 'import json; d = json.load(open("design.json")); \
	  [print(p, "+period_ns=%g" % d["clocks"][0]["period_ns"]) for p in d["bench"]["plusargs"]]' \
	  > $(BENCH_RANDOM_DIR)/runs.txt
	@cd $(PROJECT_DIR) && passed=0; failed=0; \
	while read -r args; do \
	  for seed in $(BENCH_RANDOM_SEEDS); do \
	    name=$$(echo "$${args% +period_ns=*}" | tr -d '+' | tr ' =' ',-')_$$seed; \
	    log=$(BENCH_RANDOM_DIR)/logs/$$name.log; \
	    $(BENCH_RANDOM_SIM) --two-state=random:$$seed $$args < /dev/null > $$log 2>&1; status=$$?; \
	    if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	      passed=$$((passed + 1)); \
	    else \
	      failed=$$((failed + 1)); \
	      echo "$$name: FAIL (exit $$status)"; grep -m 3 "BENCH FAIL" $$log; \
	    fi; \
	  done; \
	done < $(BENCH_RANDOM_DIR)/runs.txt; \
	echo "bench random: $$passed runs passed, $$failed failed"; \
	test $$failed -eq 0 -a $$passed -gt 0 && echo "bench random: PASS" || { echo "bench random: FAIL"; exit 1; }
