# ==============================================================================
# clock_balance.tcl
# Balance of the placed core_clk tree against its latest region
# ==============================================================================

# Near regions arrive earlier than far ones by their shorter trunks. Every
# root is first set to the largest size of CLOCK_BALANCE_CELLS, and the
# latest region, by the mean arrival of its registers, is the target. The
# root of each earlier region is then made smaller, one size at a time, as
# long as its region does not pass the target by more than
# CLOCK_BALANCE_TOLERANCE, which keeps the region buffer's sharp edge on its
# taps. Every tap below a region buffer or a clock gate is then given the
# size that brings its registers nearest the target, and a clock gate that
# stays early is hung one level lower or gets a feed buffer. The tree stage
# runs it on placement estimates, and the ECO sizes the taps again on
# extracted wires.
set ::balance_cells $::env(CLOCK_BALANCE_CELLS)
set ::balance_tolerance $::env(CLOCK_BALANCE_TOLERANCE)

proc balance_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Registers and latches below a net, through buffers and clock gates
proc balance_registers {net} {
  set registers {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master getType] eq "BLOCK"} {
        continue
      } elseif {[regexp {^sg13g2_(buf|slgcp)} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] in {CLK GATE_N}} {
        lappend registers $iterm
      }
    }
  }
  return $registers
}

proc balance_mean {iterms} {
  set total 0.0
  foreach iterm $iterms {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $iterms]}]
}

# The tree is held as built after the tree stage, so a held cell is
# released while it changes size.
proc resize {inst master} {
  set held [$inst isDoNotTouch]
  if {$held} {
    unset_dont_touch [get_cells [$inst getName]]
  }
  replace_cell [$inst getName] $master
  if {$held} {
    set_dont_touch [get_cells [$inst getName]]
  }
}

proc slow_down {inst registers target} {
  set sizes $::balance_cells
  set index [lsearch $sizes [[$inst getMaster] getName]]
  while {$index >= 0 && $index < [llength $sizes] - 1} {
    set before [[$inst getMaster] getName]
    resize $inst [lindex $sizes [expr {$index + 1}]]
    if {[balance_mean $registers] > $target + $::balance_tolerance} {
      resize $inst $before
      break
    }
    incr index
  }
  return [balance_mean $registers]
}

proc fit_size {inst registers target} {
  set best [[$inst getMaster] getName]
  set best_error [expr {abs([balance_mean $registers] - $target)}]
  foreach size $::balance_cells {
    resize $inst $size
    set error [expr {abs([balance_mean $registers] - $target)}]
    if {$error < $best_error - 0.001} {
      set best $size
      set best_error $error
    }
  }
  resize $inst $best
  return [balance_mean $registers]
}

# A pin moves to another net. Held cells and nets are released while it
# moves.
proc balance_move_pin {iterm net} {
  set inst [$iterm getInst]
  set inst_held [$inst isDoNotTouch]
  set old_net [$iterm getNet]
  set old_held [$old_net isDoNotTouch]
  set new_held [$net isDoNotTouch]
  $inst setDoNotTouch 0
  $old_net setDoNotTouch 0
  $net setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $inst_held
  $old_net setDoNotTouch $old_held
  $net setDoNotTouch $new_held
}

proc fit_taps {parent pin target} {
  foreach iterm [[[$parent findITerm $pin] getNet] getITerms] {
    set tap [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match clock_tap_* [$tap getName]]} {
      continue
    }
    set tap_registers [balance_registers [[$tap findITerm X] getNet]]
    set mean [balance_mean $tap_registers]
    if {abs($mean - $target) > $::balance_tolerance} {
      set after [fit_size $tap $tap_registers $target]
      puts [format "clock balance %-14s %.3f to %.3f ns against %.3f, %s" \
        [$tap getName] $mean $after $target [[$tap getMaster] getName]]
    }
  }
}

# A gate that is early and finds no region buffer with room gets a buffer
# of its own in front of its clock pin, beside it, of the size that brings
# its registers nearest the target. The buffer is taken out again where no
# size helps.
set ::feeds 0
proc balance_feed_gate {block gate gate_registers mean target} {
  set clock [$gate findITerm CLK]
  set trunk [$clock getNet]
  set name clock_feed_$::feeds
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::balance_cells end]] $name]
  $buffer setLocation {*}[$gate getLocation]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  [$buffer findITerm A] connect $trunk
  balance_move_pin $clock $net
  estimate_parasitics -placement
  set after [fit_size $buffer $gate_registers $target]
  fit_taps $gate GCLK $target
  set after [balance_mean $gate_registers]
  if {abs($after - $target) < abs($mean - $target)} {
    incr ::feeds
    puts [format "clock balance %-14s %.3f to %.3f ns against %.3f, behind %s" \
      [$gate getName] $mean $after $target [[$buffer getMaster] getName]]
  } else {
    balance_move_pin $clock $trunk
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    estimate_parasitics -placement
    fit_taps $gate GCLK $target
    puts [format "clock balance %-14s %.3f ns against %.3f, no feed buffer helps" \
      [$gate getName] $mean $target]
  }
}

proc balance_clock_tree {block} {
  set regions {}
  set gates {}
  set roots_alone {}
  foreach inst [$block getInsts] {
    if {[regexp {^clock_region_[0-9]+$} [$inst getName]]} {
      lappend regions $inst
    } elseif {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }

  # A root that feeds no region buffer carries clock gates alone, and counts
  # as a region of its own.
  foreach inst [$block getInsts] {
    if {![regexp {^clock_root_[0-9]+$} [$inst getName]]} {
      continue
    }
    set feeds_region 0
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal] && [string match clock_region_* [[$iterm getInst] getName]]} {
        set feeds_region 1
      }
    }
    if {!$feeds_region} {
      lappend roots_alone $inst
    }
  }

  # Roots at full size, and the latest region
  set largest [lindex $::balance_cells 0]
  set roots [dict create]
  set registers [dict create]
  foreach region $regions {
    set root [[balance_net_driver [[$region findITerm A] getNet]] getInst]
    dict set roots $region $root
    dict set registers $region [balance_registers [[$region findITerm X] getNet]]
  }
  foreach root $roots_alone {
    dict set roots $root $root
    dict set registers $root [balance_registers [[$root findITerm X] getNet]]
  }
  dict for {region root} $roots {
    if {[[$root getMaster] getName] ne $largest} {
      resize $root $largest
    }
  }
  set latest [tcl::mathfunc::max {*}[lmap region [dict keys $roots] {balance_mean [dict get $registers $region]}]]

  dict for {region root} $roots {
    set mean [balance_mean [dict get $registers $region]]
    if {$mean < $latest - $::balance_tolerance} {
      set after [slow_down $root [dict get $registers $region] $latest]
      puts [format "clock balance %-14s %.3f to %.3f ns against %.3f, %s" \
        [$root getName] $mean $after $latest [[$root getMaster] getName]]
    }
  }

  # Taps, either way
  foreach region $regions {
    fit_taps $region X $latest
  }
  foreach gate $gates {
    fit_taps $gate GCLK $latest
  }

  # Early clock gates
  # A gate with few registers drives a light tap and stays early however its
  # tap is sized. A gate still more than CLOCK_BALANCE_GATE_MARGIN early
  # moves from its trunk to the nearest region buffer of its own region that
  # has room, one level later, and its taps are fitted again. The move is
  # kept only where it brings the registers nearer the target. Where no
  # region buffer has room, the gate gets a feed buffer.
  foreach gate $gates {
    set clock [$gate findITerm CLK]
    set gate_registers [balance_registers [[$gate findITerm GCLK] getNet]]
    set mean [balance_mean $gate_registers]
    if {$mean >= $latest - $::env(CLOCK_BALANCE_GATE_MARGIN)} {
      continue
    }
    lassign [$clock getAvgXY] found x y
    set area [clock_area $gate]
    set best ""
    set best_distance 1e18
    foreach region $regions {
      set net [[$region findITerm X] getNet]
      if {[clock_area $region] ne $area || [llength [$net getITerms]] > 8} {
        continue
      }
      lassign [[$region findITerm X] getAvgXY] found region_x region_y
      set distance [expr {abs($x - $region_x) + abs($y - $region_y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    set trunk [$clock getNet]
    if {$best eq ""} {
      balance_feed_gate $block $gate $gate_registers $mean $latest
      continue
    }
    set sizes [dict create]
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        dict set sizes [$iterm getInst] [[[$iterm getInst] getMaster] getName]
      }
    }
    balance_move_pin $clock $best
    estimate_parasitics -placement
    fit_taps $gate GCLK $latest
    set after [balance_mean $gate_registers]
    if {abs($after - $latest) < abs($mean - $latest)} {
      puts [format "clock balance %-14s %.3f to %.3f ns against %.3f, on %s" \
        [$gate getName] $mean $after $latest [$best getName]]
    } else {
      balance_move_pin $clock $trunk
      dict for {tap size} $sizes {
        resize $tap $size
      }
      estimate_parasitics -placement
      puts [format "clock balance %-14s %.3f ns against %.3f, kept on its trunk" \
        [$gate getName] $mean $latest]
    }
  }
}
