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

# Clock taps on extracted wires
# The tree stage sizes the taps on placement estimates, which read the wires
# of light or heavy taps differently from the extracted ones. In the
# functional round each core_clk tap is given the size of
# CLOCK_BALANCE_CELLS that brings the mean of its registers nearest the mean
# of all core_clk registers, which leaves the insertion delay where it is.
if {$mode eq "func"} {
  proc tap_registers {net} {
    set registers {}
    set pending [list $net]
    while {[llength $pending] > 0} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] getType] eq "BLOCK"} {
          continue
        } elseif {[regexp {^sg13g2_(buf|slgcp)} [[$inst getMaster] getName]]} {
          lappend pending [[$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "GCLK"}]] getNet]
        } elseif {[[$iterm getMTerm] getName] in {CLK GATE_N}} {
          lappend registers [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
      }
    }
    return $registers
  }
  proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
  }

  set core_pad_net [[[$block findInst u_pad_core_clk] findITerm p2c] getNet]
  set core_registers [tap_registers $core_pad_net]
  set target [mean_arrival $core_registers]
  set taps {}
  set pending [list $core_pad_net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|slgcp)} [[$inst getMaster] getName]]} {
        continue
      }
      if {[regexp {^clock_tap_[0-9]+$} [$inst getName]]} {
        lappend taps $inst
      }
      lappend pending [[$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "GCLK"}]] getNet]
    }
  }
  set refitted 0
  foreach tap $taps {
    set registers [tap_registers [[$tap findITerm X] getNet]]
    set tap_mean [mean_arrival $registers]
    if {abs($tap_mean - $target) <= $::env(CLOCK_BALANCE_TOLERANCE)} {
      continue
    }
    set master [[$tap getMaster] getName]
    set best $master
    set best_error [expr {abs($tap_mean - $target)}]
    $tap setDoNotTouch 0
    foreach size $::env(CLOCK_BALANCE_CELLS) {
      replace_cell [$tap getName] $size
      set error [expr {abs([mean_arrival $registers] - $target)}]
      if {$error < $best_error - 0.001} {
        set best $size
        set best_error $error
      }
    }
    replace_cell [$tap getName] $best
    $tap setDoNotTouch 1
    if {$best ne $master} {
      incr refitted
      puts [format "ECO: clock tap %-14s %.3f to %.3f ns against %.3f, %s to %s" \
        [$tap getName] $tap_mean [mean_arrival $registers] $target $master $best]
    }
  }
  puts [format "ECO: %d of %d clock taps sized again against a mean of %.3f ns" \
    $refitted [llength $taps] $target]
}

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

# The scan_en tree is held from placement on, and its upper nets span the
# die. Only the shift round times them, because scan_en is constant in the
# other modes, and a long one took the slew at the tree's buffers past the
# Liberty limit. The tree is therefore released for the design repair and
# held again after it.
set enable_held {}
foreach inst [$block getInsts] {
  if {[string match scan_en_buf_* [$inst getName]] && [$inst isDoNotTouch]} {
    lappend enable_held $inst
  }
}
foreach net [$block getNets] {
  if {[string match scan_en_* [$net getName]] && [$net isDoNotTouch]} {
    lappend enable_held $net
  }
}
foreach object $enable_held {
  $object setDoNotTouch 0
}
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) \
  -match_cell_footprint
foreach object $enable_held {
  $object setDoNotTouch 1
}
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
