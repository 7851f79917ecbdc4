# ==============================================================================
# eco.tcl
# Timing repair on the routed database with extracted wires
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

# The functional round starts from the routed database and its constraints.
# Each test mode then repairs the result of the round before it under its own
# constraints, with the scan data inputs left out of setup as in placement.
set mode $::env(ECO_MODE)
if {$mode eq "func"} {
  load_design 5_route.odb 5_route.sdc
} else {
  load_design eco.odb eco_$mode.sdc
  source [file dirname [info script]]/scan_timing.tcl
}
set_propagated_clock [all_clocks]
source [file dirname [info script]]/hold_margin.tcl
set_hold_margin $::env(RESULTS_DIR)/eco_$mode.sdc
source [file dirname [info script]]/cut_resistance.tcl
set block [ord::get_db_block]

set spef_scale [file normalize [file dirname [info script]]/../scripts/spef_scale.py]
source [file dirname [info script]]/stage_timing.tcl

proc extract_wires {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach {corner factor} $::env(ECO_RC_SCALE) {
    set scaled $::env(RESULTS_DIR)/${name}_$corner.spef
    puts [exec python3 $::spef_scale $::env(RESULTS_DIR)/$name.spef $scaled $factor]
    read_spef -corner $corner $scaled
  }
}

# ------------------------------------------------------------------------------
# Timing on extracted wires
# ------------------------------------------------------------------------------
extract_wires eco_${mode}_before
report_stage_timing $mode before

# ------------------------------------------------------------------------------
# Cells before the repair
# ------------------------------------------------------------------------------
# Every net whose pins the repair adds, moves or takes away loses its wires,
# so that the router lays them again.
set before [dict create]
foreach inst [$block getInsts] {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
remove_fillers
global_route -start_incremental

# Clock leaf sizes
# The repairs leave clock nets alone. A leaf whose registers were spread by
# placement after the plan can pass the clock slew limit at the typical
# corner, so in the functional round every buffer that drives register clock
# pins slower than ECO_CLOCK_SLEW at the slow corner is made one size larger,
# and the round is repeated, because a leaf far over the limit can need two
# sizes.
if {$mode eq "func"} {
  set sizes $::env(CLOCK_BALANCE_CELLS)
  set grown 1
  while {$grown} {
    set grown 0
    set leaves [dict create]
    foreach pin [get_pins -quiet {*/CLK */GATE_N}] {
      if {[string match *slgcp* [get_property [get_property $pin instance] ref_name]]
          || [get_property $pin clocks] eq ""} {
        continue
      }
      set slew [get_property $pin slew_max_rise]
      if {$slew eq "" || $slew <= $::env(ECO_CLOCK_SLEW)} {
        continue
      }
      set iterm [$block findITerm [get_full_name $pin]]
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isOutputSignal]} {
          dict set leaves [[$load getInst] getName] $slew
        }
      }
    }
    dict for {name slew} $leaves {
      set inst [$block findInst $name]
      set master [[$inst getMaster] getName]
      set index [lsearch $sizes $master]
      if {$index <= 0} {
        puts "ECO: clock slew [format %.3f $slew] ns below $name ($master), no larger size"
        continue
      }
      set larger [lindex $sizes [expr {$index - 1}]]
      $inst setDoNotTouch 0
      replace_cell $name $larger
      $inst setDoNotTouch 1
      puts "ECO: clock slew [format %.3f $slew] ns below $name, $master to $larger"
      set grown 1
    }
  }
}

repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) \
  -match_cell_footprint
repair_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -match_cell_footprint -verbose

# Power recovery on the extracted wires, in the functional round only, with
# the setup margin of the repair kept
if {$mode eq "func"} {
  source [file dirname [info script]]/power_recovery.tcl
  recover_power $block $::env(ECO_SETUP_MARGIN) -match_cell_footprint
}
detailed_placement
check_placement -verbose

set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $name] && [lrange [dict get $before $name] 0 1] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
dict for {name record} $before {
  if {[$block findInst $name] eq "NULL"} {
    foreach net [lindex $record 2] {
      dict set touched $net 1
    }
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [dict size $touched] nets to route again"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# ------------------------------------------------------------------------------
# Timing after the ECO
# ------------------------------------------------------------------------------
extract_wires eco_${mode}_after
report_stage_timing $mode after

write_db $::env(RESULTS_DIR)/eco.odb
if {$mode eq "func"} {
  write_sdc -no_timestamp $::env(RESULTS_DIR)/eco.sdc
}
