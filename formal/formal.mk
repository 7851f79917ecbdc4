# ============================================================================
# formal.mk
# Proofs on the engine RTL
# ============================================================================

# The job file names the broken lane by this path, so it is not a setting.
FORMAL_DIR := $(PROJECT_DIR)/build/formal

.PHONY: proof proof-reclaim proof-reclaim-broken

proof: proof-reclaim

# ----------------------------------------------------------------------------
# Rows kept by a reclaim pass
# ----------------------------------------------------------------------------

# The broken lane writes back every row that a reclaim pass reads. Its run
# must end without a pass and name the write-back assertion.
proof-reclaim-broken:
	@mkdir -p $(FORMAL_DIR)
	sed 's/writeback4_q <= rewrite;/writeback4_q <= rewrite | pass_reclaim;/' \
	  rtl/compare_lane.sv > $(FORMAL_DIR)/compare_lane_broken.sv
	@! cmp -s rtl/compare_lane.sv $(FORMAL_DIR)/compare_lane_broken.sv \
	  || { echo "The broken lane equals the RTL"; exit 1; }
	@cd formal && if sby -f -d $(FORMAL_DIR)/reclaim_kept_broken reclaim_kept.sby broken \
	  > $(FORMAL_DIR)/reclaim_kept_broken.log 2>&1; then \
	  tail -5 $(FORMAL_DIR)/reclaim_kept_broken.log; echo "The broken lane passed the proof"; exit 1; fi
	@grep "failed assertion .*kept_not_written_back" $(FORMAL_DIR)/reclaim_kept_broken.log \
	  || { tail -5 $(FORMAL_DIR)/reclaim_kept_broken.log; echo "The broken lane failed on another assertion"; exit 1; }

proof-reclaim: proof-reclaim-broken
	@cd formal && sby -f -d $(FORMAL_DIR)/reclaim_kept_prove reclaim_kept.sby prove \
	  > $(FORMAL_DIR)/reclaim_kept_prove.log 2>&1; status=$$?; \
	  grep "summary:" $(FORMAL_DIR)/reclaim_kept_prove.log | grep -v "Elapsed"; \
	  tail -1 $(FORMAL_DIR)/reclaim_kept_prove.log; test $$status -eq 0
