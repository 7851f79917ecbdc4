# ============================================================================
# model.mk
# Model checks of the protocol and pass models
# ============================================================================

MODEL_DIR     ?= model/murphi
MODEL_OUT     ?= /var/cache/kilsyth/murphi
MODEL_THREADS ?= 4
MODELS        := $(basename $(notdir $(wildcard $(MODEL_DIR)/*.m)))

.PHONY: model model-variants $(addprefix model-,$(MODELS))

# ----------------------------------------------------------------------------
# Shipped models
# ----------------------------------------------------------------------------

model: $(addprefix model-,$(MODELS))

$(addprefix model-,$(MODELS)): model-%:
	mkdir -p $(MODEL_OUT)
	rumur --threads $(MODEL_THREADS) --output $(MODEL_OUT)/$*.c $(MODEL_DIR)/$*.m
	cc -O2 -mcx16 -o $(MODEL_OUT)/$* $(MODEL_OUT)/$*.c -lpthread
	$(MODEL_OUT)/$* > $(MODEL_OUT)/$*.log 2>&1 || { tail -n 60 $(MODEL_OUT)/$*.log; exit 1; }
	grep -A 2 'State Space Explored' $(MODEL_OUT)/$*.log

# ----------------------------------------------------------------------------
# Variants that must fail
# ----------------------------------------------------------------------------

# One thread keeps the search breadth-first, so the trace is a shortest one.
# $(1) model, $(2) variant name, $(3) sed script, $(4) expected failure
define model_variant
	mkdir -p $(MODEL_OUT)
	sed -e '$(3)' $(MODEL_DIR)/$(1).m > $(MODEL_OUT)/$(2).m
	rumur --threads 1 --output $(MODEL_OUT)/$(2).c $(MODEL_OUT)/$(2).m
	cc -O2 -mcx16 -o $(MODEL_OUT)/$(2) $(MODEL_OUT)/$(2).c -lpthread
	! $(MODEL_OUT)/$(2) > $(MODEL_OUT)/$(2).log 2>&1
	grep '$(4)' $(MODEL_OUT)/$(2).log
endef

model-variants:
	$(call model_variant,messages,messages_pages_only,s/ORDER_BLOCKS *: true/ORDER_BLOCKS : false/;s/ALLOCATOR_MISSES *: true/ALLOCATOR_MISSES : false/,host read not given the newest data)
	$(call model_variant,messages,messages_pages_only_misses,s/ORDER_BLOCKS *: true/ORDER_BLOCKS : false/,host read not given the newest data)
	$(call model_variant,messages,messages_blocks_only,s/ORDER_PAGES *: true/ORDER_PAGES : false/,host read not given the newest data)
	$(call model_variant,pass,pass_extend_in_pass,s/EXTEND_IN_PASS *: false/EXTEND_IN_PASS : true/,extension while another extent covers the write)
	$(call model_variant,pass,pass_run_latched,s/RUN_TESTED_AT_END *: true/RUN_TESTED_AT_END : false/,extension missed while the run allows it)
	$(call model_variant,pass,pass_free_interior,s/OWE_INTERIOR *: true/OWE_INTERIOR : false/;s/MAXLEN *: 2/MAXLEN : 3/,free queue overflow)
	$(call model_variant,pass,pass_scan_early,s/SCAN_WAITS_FOR_MARKS *: true/SCAN_WAITS_FOR_MARKS : false/,cached run holds only idle pages)
	$(call model_variant,pass,pass_scan_keeps_reserved,s/SCAN_DROPS_RESERVED *: true/SCAN_DROPS_RESERVED : false/,cached run holds only idle pages)
	$(call model_variant,pass,pass_free_before_mark,s/MARKS_BEFORE_FREES *: true/MARKS_BEFORE_FREES : false/,every page has exactly one owner)
