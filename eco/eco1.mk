# ============================================================================
# eco1.mk
# Metal revision 1 on the base revision's database
# ============================================================================

ECO1_DIR     := $(PROJECT_DIR)/build/eco1
ECO1_SRC     := $(ECO1_DIR)/src
ECO1_CONFIG  := signoff/kilsyth_eco1.toml
ECO1_PATCHES := eco/eco1/rtl.patch eco/eco1/tb.patch

.PHONY: eco1-sources eco1-function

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
