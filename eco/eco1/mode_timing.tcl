# ==============================================================================
# mode_timing.tcl
# Timing of one mode before or after the fix
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
set mode $::env(TIMING_MODE)
set label $::env(TIMING_LABEL)
load_design $::env(TIMING_DB) timing_$mode.sdc
set flow_dir [file normalize [file dirname [info script]]/../../flow]
if {$mode ne "func"} {
  source $flow_dir/scan_timing.tcl
}
set_propagated_clock [all_clocks]
source $flow_dir/hold_margin.tcl
set_hold_margin $flow_dir/../constraints/$mode.sdc
source $flow_dir/cut_resistance.tcl
source $flow_dir/stage_timing.tcl

# Extracted wires, scaled to each corner as in the ECO rounds
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/timing_${mode}_$label.spef
foreach {corner factor} $::env(ECO_RC_SCALE) {
  set scaled $::env(RESULTS_DIR)/timing_${mode}_${label}_$corner.spef
  puts [exec python3 $flow_dir/../scripts/spef_scale.py $::env(RESULTS_DIR)/timing_${mode}_$label.spef $scaled $factor]
  read_spef -corner $corner $scaled
}
report_stage_timing $mode $label

# Registers that the fix feeds
# The hold figures include the flow's hold margin on top of the mode's own
# uncertainty.
set endpoints [get_pins -quiet [list {u_core.u_regs.rdata_q\[0\]$_DFFE_PN0P_/D} {u_core.u_regs.rdata_q\[5\]$_DFFE_PN0P_/D}]]
set flop [get_cells -quiet -of_objects [get_nets -quiet {u_core.u_regs.malformed_q}]]
foreach cell $flop {
  if {[get_property $cell ref_name] eq "sg13g2_sdfrbpq_1"} {
    set endpoints [concat $endpoints [get_pins [get_full_name $cell]/D]]
  }
}
foreach pin $endpoints {
  foreach corner $::env(CORNERS) {
    set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max -corner $corner] 0] slack]
    set hold [get_property [lindex [find_timing_paths -to $pin -path_delay min -corner $corner] 0] slack]
    puts [format "%-6s %-7s %-5s endpoint %-42s setup %7.3f ns  hold %7.3f ns" \
      $mode $label $corner [get_full_name $pin] $setup $hold]
  }
}
