# ==============================================================================
# clock_tree.tcl
# Early SRAM clock branch and repair after the tree
# ==============================================================================

set flow_dir [file dirname [info script]]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Constraints with the tree built
# ------------------------------------------------------------------------------
# The constraints are read again so that port budgets follow the tree. Clocks
# made anew are ideal, so they are propagated once more.
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
source $flow_dir/scan_timing.tcl
source $flow_dir/hold_margin.tcl
set_hold_margin $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Clock network of core_clk
# ------------------------------------------------------------------------------
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# SRAM clock pins do not count, because every one of them moves to a branch
# of its own.
proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "BLOCK"} {
      incr loads
    }
  }
  return $loads
}

proc pin_arrival {inst pin} {
  return [get_property [get_pins "[$inst getName]/$pin"] arrival_max_rise]
}

# Registers and latches are found by walking down from the pad through
# buffers and clock gates. The bus and SPI multiplexers end the walk, because
# in functional mode their outputs carry the other clocks.
proc core_clock_sinks {root_net} {
  set registers {}
  set srams {}
  set buffers {}
  set pending [list $root_net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master getType] eq "BLOCK"} {
        lappend srams $iterm
      } elseif {[regexp {^sg13g2_(buf|clkbuf|s?lgcp)} [$master getName]]} {
        lappend buffers $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {$pin in {CLK GATE_N}} {
        lappend registers $iterm
      }
    }
  }
  return [list $registers $srams $buffers]
}

proc mean_arrival {iterms} {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [pin_arrival [$iterm getInst] [[$iterm getMTerm] getName]]}]
  }
  return [expr {$total / [llength $iterms]}]
}

set root_net [[[$block findInst u_pad_core_clk] findITerm p2c] getNet]
lassign [core_clock_sinks $root_net] register_pins sram_pins tree_buffers
set register_mean [mean_arrival $register_pins]
puts [format "core_clk registers: %d, mean arrival %.3f ns" [llength $register_pins] $register_mean]

# ------------------------------------------------------------------------------
# Balance of the roots and taps
# ------------------------------------------------------------------------------
source $flow_dir/clock_balance.tcl
balance_clock_tree $block

lassign [core_clock_sinks $root_net] register_pins sram_pins tree_buffers
set register_mean [mean_arrival $register_pins]
puts [format "core_clk registers: %d, mean arrival %.3f ns after balance" [llength $register_pins] $register_mean]

# ------------------------------------------------------------------------------
# Test multiplexers
# ------------------------------------------------------------------------------
# In shift and self-test modes the bus and SPI registers take core_clk
# through the multiplexers, and must arrive with the core_clk registers. The
# functional timing gives the delay from a multiplexer's input to its
# registers, so its core_clk input is moved to the net of the tree whose
# arrival, with that delay, comes nearest the core_clk register mean. Only
# the pad buffer and root buffer nets are taken, because a load on a trunk
# or region net after the balance makes that one region late.
proc clock_nets {block} {
  set nets {}
  foreach inst [$block getInsts] {
    if {[regexp {^clock_(pad|root_buffer_[0-9]+)$} [$inst getName]]} {
      lappend nets [[$inst findITerm X] getNet]
    }
  }
  return $nets
}

foreach mux [$block getInsts] {
  if {![string match sg13g2_mux2* [[$mux getMaster] getName]]
      || [[$mux findITerm A1] getNet] eq "NULL"
      || [[[$mux findITerm A1] getNet] getSigType] ne "CLOCK"} {
    continue
  }
  set test_input [$mux findITerm A1]
  # Registers on the falling edge read half a period late and are left out.
  set input_arrival [pin_arrival $mux A0]
  set registers {}
  foreach iterm [lindex [core_clock_sinks [[$mux findITerm X] getNet]] 0] {
    if {[pin_arrival [$iterm getInst] [[$iterm getMTerm] getName]] < $input_arrival + 5.0} {
      lappend registers $iterm
    }
  }
  if {[llength $registers] == 0} {
    continue
  }
  set below [expr {[mean_arrival $registers] - $input_arrival}]
  set wanted [expr {$register_mean - $below}]
  set best ""
  set best_error 1e9
  foreach net [clock_nets $block] {
    if {[net_loads $net] >= 8 && $net ne [$test_input getNet]} {
      continue
    }
    set driver [[net_driver $net] getInst]
    set error [expr {abs([pin_arrival $driver X] - $wanted)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  if {$best ne "" && $best ne [$test_input getNet]} {
    $test_input disconnect
    $test_input connect $best
  }
  estimate_parasitics -placement
  puts [format "test multiplexer %-36s on %-28s %.3f ns below it, core_clk %.3f ns at its input against %.3f" \
    [$mux getName] [[$test_input getNet] getName] $below [pin_arrival $mux A1] $wanted]
}

# ------------------------------------------------------------------------------
# Early SRAM branch
# ------------------------------------------------------------------------------
# Each SRAM gets a branch of its own, with its functional and self-test clock
# pins on one net. The first buffer of the branch stands beside the driver of
# the tree net that feeds it, so the tree net only sees one more input pin and
# the registers below it keep their latency. Repeaters follow at most
# SRAM_CLOCK_SPACING apart, and the last stands at the SRAM, because the two
# clock pins of a macro load a long last wire into a slew of about 0.8 ns.
# The branch is tried on a
# dozen nets of the tree, each with each buffer size of SRAM_CLOCK_BUFFER, and
# the choice that brings the pins nearest the planned lead, measured against
# the mean of the registers, is kept.
set lead_min $::env(SRAM_CLOCK_LEAD_MIN)
set lead_max $::env(SRAM_CLOCK_LEAD_MAX)
set lead_aim $::env(SRAM_CLOCK_LEAD_AIM)
set spacing [expr {$::env(SRAM_CLOCK_SPACING) * $dbu}]
set buffer_masters [lmap name $::env(SRAM_CLOCK_BUFFER) {[ord::get_db] findMaster $name}]

# Delay of one branch buffer, and of the branch wire per um, used only to
# rank the nets before they are tried
set stage_delay 0.15
set wire_delay 0.00015

proc build_branch {block master name tap pins spacing} {
  lassign [[net_driver $tap] getAvgXY] found from_x from_y
  lassign [[lindex $pins 0] getAvgXY] found to_x to_y
  set points [list [list $to_x $to_y]]
  set positions [list [list $from_x $from_y]]
  foreach point $points {
    lassign $point to_x to_y
    set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    set legs [expr {max(1, int(ceil(double($length) / $spacing)))}]
    for {set leg 1} {$leg <= $legs} {incr leg} {
      lappend positions [list [expr {int($from_x + ($to_x - $from_x) * $leg / double($legs))}] \
                              [expr {int($from_y + ($to_y - $from_y) * $leg / double($legs))}]]
    }
    set from_x $to_x
    set from_y $to_y
  }
  set cells {}
  set input $tap
  set stage 0
  foreach position $positions {
    set buffer [odb::dbInst_create $block $master ${name}_buffer_$stage]
    $buffer setLocation {*}$position
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    if {$stage == [llength $positions] - 1} {
      set output [odb::dbNet_create $block $name]
    } else {
      set output [odb::dbNet_create $block ${name}_$stage]
    }
    $output setSigType CLOCK
    [$buffer findITerm X] connect $output
    lappend cells $buffer $output
    set input $output
    incr stage
  }
  foreach iterm $pins {
    $iterm connect $input
  }
  return $cells
}

proc remove_branch {cells pins} {
  foreach iterm $pins {
    $iterm disconnect
  }
  foreach {buffer output} $cells {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
}

set srams [dict create]
foreach iterm $sram_pins {
  dict lappend srams [$iterm getInst] $iterm
}

# The SRAMs farthest from the clock pad choose first, because they have the
# fewest early nets within reach.
lassign [[[$block findInst u_pad_core_clk] findITerm p2c] getAvgXY] found pad_x pad_y
set order {}
foreach inst [dict keys $srams] {
  lassign [[lindex [dict get $srams $inst] 0] getAvgXY] found x y
  lappend order [list [expr {abs($x - $pad_x) + abs($y - $pad_y)}] $inst]
}

set leads {}
foreach inst [lmap entry [lsort -integer -decreasing -index 0 $order] {lindex $entry 1}] {
  set pins [dict get $srams $inst]
  set first [lindex $pins 0]
  set pin_name [[$first getMTerm] getName]

  set old_nets {}
  foreach iterm $pins {
    lappend old_nets [$iterm getNet]
    $iterm disconnect
  }

  # Candidate nets are those of tree buffers within reach of the pins that can
  # take one more load. The few whose arrival promises the lead best are
  # tried.
  lassign [$first getAvgXY] found pin_x pin_y
  lassign [core_clock_sinks $root_net] register_pins sram_pins tree_buffers
  set register_mean [mean_arrival $register_pins]
  set ranked {}
  # The centre and arm nets of an H carry every register below them, so a
  # branch there would delay them all, and is not taken.
  foreach buffer_inst $tree_buffers {
    if {![regexp {^sg13g2_(buf|clkbuf)} [[$buffer_inst getMaster] getName]]
        || [string match sram_clock_* [$buffer_inst getName]]
        || [regexp {^clock_(centre|arm_[0-9]+)$} [$buffer_inst getName]]} {
      continue
    }
    set output [$buffer_inst findITerm X]
    set net [$output getNet]
    if {[net_loads $net] >= 8} {
      continue
    }
    lassign [$output getAvgXY] found driver_x driver_y
    set distance [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]
    if {$distance > $::env(SRAM_CLOCK_REACH) * $dbu} {
      continue
    }
    set stages [expr {max(1, int(ceil(double($distance) / $spacing)))}]
    set promise [expr {$register_mean - [pin_arrival $buffer_inst X]
                       - $stage_delay * ($stages + 1) - $wire_delay * $distance / $dbu}]
    lappend ranked [list [expr {abs($promise - $lead_aim)}] $net]
  }
  set candidates [lmap entry [lrange [lsort -real -index 0 $ranked] 0 11] {lindex $entry 1}]

  set name "sram_clock_[llength $leads]"
  set best ""
  set best_error 1e9
  foreach net $candidates {
    foreach master $buffer_masters {
      set cells [build_branch $block $master $name $net $pins $spacing]
      estimate_parasitics -placement
      set lead [expr {[mean_arrival $register_pins] - [pin_arrival $inst $pin_name]}]
      set error [expr {abs($lead - $lead_aim)}]
      if {$error < $best_error} {
        set best $net
        set best_master $master
        set best_error $error
        set best_lead $lead
      }
      remove_branch $cells $pins
    }
  }
  if {$best eq ""} {
    utl::error FLW 701 "No net of the tree within reach of [$inst getName]"
  }
  set cells [build_branch $block $best_master $name $best $pins $spacing]
  puts [format "SRAM clock branch %-50s from %-28s %d of %s, lead %.3f ns" \
    [$inst getName] [$best getName] [expr {[llength $cells] / 2}] [$best_master getName] $best_lead]

  # Old leaves with no loads left are taken out, up the tree.
  foreach net [lsort -unique $old_nets] {
    while {$net ne "NULL" && [llength [$net getITerms]] == 1} {
      set driver [net_driver $net]
      if {$driver eq ""} {
        break
      }
      set driver_inst [$driver getInst]
      set next [[$driver_inst findITerm A] getNet]
      odb::dbInst_destroy $driver_inst
      odb::dbNet_destroy $net
      set net $next
    }
  }
  lappend leads [list $inst $cells]
}

detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Clock net spacing
# ------------------------------------------------------------------------------
# Every clock net, leaves and SRAM branches included, is routed at the
# spacing of CLOCK_NET_SPACING, which lowers its coupling capacitance and with
# it the clock's switching power and the spread of its delays.
create_ndr -name clock_spacing -spacing $::env(CLOCK_NET_SPACING)
assign_ndr -ndr clock_spacing -all_clocks

# The tree is held as built, because timing repair would otherwise move its
# latency and with it the lead of the SRAM branch.
lassign [core_clock_sinks $root_net] register_pins sram_pins tree_buffers
foreach inst $tree_buffers {
  set_dont_touch [get_cells [$inst getName]]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set_dont_touch [get_nets [[$iterm getNet] getName]]
    }
  }
}

# ------------------------------------------------------------------------------
# Setup repair at both corners
# ------------------------------------------------------------------------------
# Hold is left to global routing and the ECO. On placement estimates the SRAM
# leads read about 0.1 ns short of their routed values, and hold repaired here
# padded SRAM inputs that meet hold once routed.
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Power recovery
# ------------------------------------------------------------------------------
# Cells on paths with more setup slack than POWER_RECOVERY_MARGIN are made
# smaller, and buffers that such paths do not need are taken out. The margin
# covers the slack that routing and extracted wires take later.
source $flow_dir/power_recovery.tcl
recover_power $block $::env(POWER_RECOVERY_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
set register_mean [mean_arrival $register_pins]
puts [format "core_clk registers: %d, mean arrival %.3f ns" [llength $register_pins] $register_mean]
set faults 0
foreach entry $leads {
  lassign $entry inst cells
  set pin [[[lindex [dict get $srams $inst] 0] getMTerm] getName]
  set lead [expr {$register_mean - [pin_arrival $inst $pin]}]
  puts [format "SRAM clock lead %-50s %.3f ns" [$inst getName] $lead]
  if {$lead < $lead_min || $lead > $lead_max} {
    incr faults
  }
}
if {$faults > 0} {
  puts "$faults SRAM clock leads lie outside $lead_min to $lead_max ns"
}

source $flow_dir/stage_timing.tcl
report_stage_timing func tree
report_clock_skew -digits 3
