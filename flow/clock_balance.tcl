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
# taps. Every tap below a region buffer or a clock gate is last given the
# size that brings its registers nearest the target. The tree stage runs it
# on placement estimates.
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

proc balance_clock_tree {block} {
  set regions {}
  set gates {}
  foreach inst [$block getInsts] {
    if {[regexp {^clock_region_[0-9]+$} [$inst getName]]} {
      lappend regions $inst
    } elseif {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }

  # Roots at full size, and the latest region
  set largest [lindex $::balance_cells 0]
  set roots [dict create]
  set registers [dict create]
  foreach region $regions {
    set root [[balance_net_driver [[$region findITerm A] getNet]] getInst]
    dict set roots $region $root
    if {[[$root getMaster] getName] ne $largest} {
      resize $root $largest
    }
    dict set registers $region [balance_registers [[$region findITerm X] getNet]]
  }
  set latest [tcl::mathfunc::max {*}[lmap region $regions {balance_mean [dict get $registers $region]}]]

  foreach region $regions {
    set mean [balance_mean [dict get $registers $region]]
    set root [dict get $roots $region]
    if {$mean < $latest - $::balance_tolerance} {
      set after [slow_down $root [dict get $registers $region] $latest]
      puts [format "clock balance %-14s %.3f to %.3f ns against %.3f, %s" \
        [$root getName] $mean $after $latest [[$root getMaster] getName]]
    }
  }

  # Taps, either way
  foreach parent [concat $regions $gates] {
    set pin [expr {[string match clock_region_* [$parent getName]] ? "X" : "GCLK"}]
    foreach iterm [[[$parent findITerm $pin] getNet] getITerms] {
      set tap [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match clock_tap_* [$tap getName]]} {
        continue
      }
      set tap_registers [balance_registers [[$tap findITerm X] getNet]]
      set mean [balance_mean $tap_registers]
      if {abs($mean - $latest) > $::balance_tolerance} {
        set after [fit_size $tap $tap_registers $latest]
        puts [format "clock balance %-14s %.3f to %.3f ns against %.3f, %s" \
          [$tap getName] $mean $after $latest [[$tap getMaster] getName]]
      }
    }
  }
}
