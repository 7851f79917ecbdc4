# ==============================================================================
# handoff_liberty.tcl
# Timing model of the chip at one corner
# ==============================================================================

# Each corner is written in a session of its own. With several corners
# loaded, the fast model takes the slow corner's delays and hides hold misses.
set corner $::env(HANDOFF_CORNER)

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# The committed constraints name no library in set_driving_cell, so the board
# drivers come from this corner's cells. The SDC that the flow writes names
# the slow library and must not be read here.
read_sdc $::env(CONSTRAINTS_DIR)/func.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name kilsyth_top_$corner -cell_name kilsyth_top \
  $::env(HANDOFF_DIR)/kilsyth_top_$corner.lib
