# ============================================================================
# base_layers.mk
# Base layers of the metal revision against the base GDS
# ============================================================================

BASE_GDS        ?= $(LAYOUT_DIR)/final.gds
REVISED_GDS     ?= $(PROJECT_DIR)/build/eco1/final.gds
BASE_LAYERS_DIR ?= $(BUILD_DIR)/base_layers

# The broken case adds a 2 um square at the centre of the keep-out, where no
# layer is drawn, once on Activ and once on Metal3.
BASE_FAULT_BOX   = $(shell echo $(KEEP_OUT) | awk '{ x = ($$1 + $$3) / 2; y = ($$2 + $$4) / 2; \
                     print x, y, x + 2, y + 2 }')
ACTIV_FAULT_GDS  = $(BASE_LAYERS_DIR)/activ_fault.gds
METAL3_FAULT_GDS = $(BASE_LAYERS_DIR)/metal3_fault.gds

CHECK_BASE_LAYERS = klayout -b -r $(PROJECT_DIR)/scripts/check_base_layers.py
MAKE_LAYER_FAULT  = klayout -b -r $(PROJECT_DIR)/scripts/make_base_layer_fault.py

# The GDS files are no prerequisites, so the check never starts a layout run.
.PHONY: check-base-layers check-base-layers-broken
check-base-layers: check-base-layers-broken
	@mkdir -p $(BASE_LAYERS_DIR)
	$(CHECK_BASE_LAYERS) -rd base=$(BASE_GDS) -rd revised=$(REVISED_GDS) \
	  -rd report=$(BASE_LAYERS_DIR)/base_layers.rpt

# The Activ fault must fail on Activ alone and the Metal3 change must pass.
# The two copies take about 400 MB and are removed once both have done so.
check-base-layers-broken:
	@mkdir -p $(BASE_LAYERS_DIR)
	$(MAKE_LAYER_FAULT) -rd input=$(BASE_GDS) -rd output=$(ACTIV_FAULT_GDS) \
	  -rd layer=1/0 -rd box="$(BASE_FAULT_BOX)"
	$(MAKE_LAYER_FAULT) -rd input=$(BASE_GDS) -rd output=$(METAL3_FAULT_GDS) \
	  -rd layer=30/0 -rd box="$(BASE_FAULT_BOX)"
	@log=$(BASE_LAYERS_DIR)/activ_fault.log; \
	if $(CHECK_BASE_LAYERS) -rd base=$(BASE_GDS) -rd revised=$(ACTIV_FAULT_GDS) > $$log 2>&1; then \
	  cat $$log; echo "The Activ fault passed the base layer check"; exit 1; fi; \
	tail -1 $$log; \
	tail -1 $$log | grep -q "^FAIL base layers: 1 of [0-9]* layers differ (Activ 1/0)$$" \
	  || { cat $$log; echo "The Activ fault did not fail on Activ 1/0 alone"; exit 1; }
	@log=$(BASE_LAYERS_DIR)/metal3_fault.log; \
	$(CHECK_BASE_LAYERS) -rd base=$(BASE_GDS) -rd revised=$(METAL3_FAULT_GDS) > $$log 2>&1 \
	  || { cat $$log; echo "The Metal3 change failed the base layer check"; exit 1; }; \
	tail -1 $$log; \
	tail -1 $$log | grep -q "^PASS base layers: " \
	  || { cat $$log; echo "The Metal3 change did not pass the base layer check"; exit 1; }
	rm $(ACTIV_FAULT_GDS) $(METAL3_FAULT_GDS)
