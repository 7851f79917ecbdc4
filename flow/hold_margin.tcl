# ==============================================================================
# hold_margin.tcl
# Hold margin of the repairs as clock uncertainty
# ==============================================================================

# The repairs pad every endpoint below their hold margin, and with a margin of
# zero or more they also pad endpoints that meet it narrowly. The margin is
# therefore carried as extra hold uncertainty on every clock, which only the
# flow reads, and the repairs run with HOLD_SLACK_MARGIN just under zero.
proc set_hold_margin {constraints} {
  set file [open $constraints]
  set text [read $file]
  close $file
  if {![regexp {set_clock_uncertainty\s+-hold\s+([0-9.]+)} $text -> uncertainty]} {
    utl::error FLW 711 "No hold uncertainty in $constraints"
  }
  set total [expr {$uncertainty + $::env(HOLD_MARGIN)}]
  set_clock_uncertainty -hold $total [all_clocks]
  puts "Hold uncertainty $total ns in the flow, $uncertainty ns in $constraints"
}
