# ==============================================================================
# stage_timing.tcl
# Worst slack and TNS of a stage at each corner
# ==============================================================================

proc report_stage_timing {mode label} {
  foreach corner $::env(CORNERS) {
    puts [format "%-6s %-7s %-5s setup %7.3f ns  tns %8.3f ns  hold %7.3f ns  tns %8.3f ns" \
      $mode $label $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
}
