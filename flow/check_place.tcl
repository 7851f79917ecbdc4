# ==============================================================================
# check_place.tcl
# Placement gate: supply pins and constraint coverage
# ==============================================================================

# ------------------------------------------------------------------------------
# Supply pins
# ------------------------------------------------------------------------------
# Scan stitching adds cells after the grid is built, so every supply pin is
# checked again here.
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  utl::error FLW 502 "$unconnected supply pins are unconnected"
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# Every endpoint must be timed and every register clocked. The checker's
# verbose report is kept, and any warning in it stops the flow.
set report $::env(REPORTS_DIR)/3_3_check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $report

# The spare flops have their clock pins tied low and are meant to stand
# unclocked, so a list of unclocked pins that names spare flop clock pins and
# nothing else is accepted. Any other warning, or another pin in that list,
# still stops the flow.
set file [open $report]
set text [read $file]
close $file
set warnings 0
set spare_pins 0
foreach block [regexp -all -inline -line {^Warning.*(?:\n[ \t]+\S.*)*} $text] {
  set lines [split $block "\n"]
  set pins [lmap line [lrange $lines 1 end] {string trim $line}]
  set spares [lsearch -all -inline -glob $pins "$::env(SPARE_PREFIX)*/CLK"]
  if {[string match "*unclocked register/latch pins*" [lindex $lines 0]]
      && [llength $pins] > 0 && [llength $spares] == [llength $pins]} {
    set spare_pins [llength $pins]
    continue
  }
  incr warnings
}
if {$warnings > 0 || [regexp -all -line {^Warning} $text] != $warnings + ($spare_pins > 0)} {
  puts $text
  utl::error FLW 501 "check_setup found faults, listed in $report"
}
puts "check_setup: no faults; $spare_pins spare flop clock pins tied low and unclocked"

# ------------------------------------------------------------------------------
# Slack at placement
# ------------------------------------------------------------------------------
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
