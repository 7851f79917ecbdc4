# ==============================================================================
# route_figures.tcl
# Cells, clock trees and wiring of the final database
# ==============================================================================

foreach lib $::env(FIGURES_LIBS) {
  read_liberty $lib
}
read_db $::env(FIGURES_DB)
read_sdc $::env(FIGURES_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set out [open $::env(FIGURES_OUT) w]

# ------------------------------------------------------------------------------
# Cells by kind
# ------------------------------------------------------------------------------
# Each kind is a pattern on the instance name and one on the master. An
# instance must match exactly one kind, so a cell of a new kind stops the
# script instead of being counted where it does not belong.
set kinds {
  logic          {^(_[0-9]|u_core\.)}                      {^sg13g2_(?!tie|fill_|antenna|IOPad|Corner|Filler)}
  macro          {^u_core\.}                               {^RM_IHPSG13_}
  tie            {^u_core\.}                               {^sg13g2_tie(hi|lo)$}
  pad            {^(u_pad_|IO_BOND_|IO_CORNER_|IO_FILL_)}  {^(sg13g2_IOPad|sg13g2_Corner|sg13g2_Filler|bondpad_)}
  clock          {^(clkbuf_|clkinv_|sram_clock_|clock_)}   {^sg13g2_(buf|inv)_}
  hold           {^hold[0-9]}                              {^sg13g2_(buf|dlygate)}
  setup          {^(rebuffer|remap)[0-9]}                  {^sg13g2_}
  design         {^(fanout|load_slew|max_cap|wire)[0-9]}   {^sg13g2_(buf|inv|dlygate)}
  scan           {^scan_(lockup|en_buf|out_mux|tail)}      {^sg13g2_}
  antenna        {^ANTENNA_}                               {^sg13g2_antennanp$}
  filler         {^FILLER_}                                {^sg13g2_fill_}
  spare          {^spare_}                                 {.}
}

set counts [dict create]
foreach {kind name_pattern master_pattern} $kinds {
  dict set counts $kind 0
}

set strays {}
set stray_count 0
set total 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set matched {}
  foreach {kind name_pattern master_pattern} $kinds {
    if {[regexp $name_pattern $name] && [regexp $master_pattern $master]} {
      lappend matched $kind
    }
  }
  if {[llength $matched] == 1} {
    dict incr counts [lindex $matched 0]
  } else {
    incr stray_count
    if {[llength $strays] < 20} {
      lappend strays "$name ($master): [expr {[llength $matched] ? [join $matched {, }] : {no kind}}]"
    }
  }
  incr total
}

if {$stray_count > 0} {
  foreach stray $strays {
    puts "ERROR cell kind: $stray"
  }
  utl::error FLW 901 "$stray_count instances fit no kind or more than one"
}

dict for {kind count} $counts {
  puts $out "cells $kind $count"
}
puts $out "cells total $total"

# ------------------------------------------------------------------------------
# Wiring
# ------------------------------------------------------------------------------
# Supply nets are left out, as in the router's own length report.
set decoder [odb::dbWireDecoder]
set length 0
set vias 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  incr length [$wire getLength]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $::odb::dbWireDecoder_VIA || $opcode == $::odb::dbWireDecoder_TECH_VIA} {
      incr vias
    }
  }
}
puts $out [format "wire length_um %.2f" [expr {double($length) / [$block getDbUnitsPerMicron]}]]
puts $out "wire vias $vias"
puts $out "wire antenna_violations [check_antennas]"

# ------------------------------------------------------------------------------
# Extracted wires at the slow corner
# ------------------------------------------------------------------------------
# The capacitance is scaled as in the ECO, so the tree is measured on the
# wires that the last timing repair saw.
set spef $::env(FIGURES_SPEF)
set nominal [file rootname $spef]_nominal.spef
source [file dirname [info script]]/cut_resistance.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FIGURES_RULES)
write_spef $nominal
puts [exec python3 $::env(FIGURES_SPEF_SCALE) $nominal $spef $::env(FIGURES_RC_FACTOR)]
read_spef $spef

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------
# The walk starts at the clock's pad and goes through every cell whose output
# carries the clock, so a clock multiplexer is crossed only on the input that
# the functional mode selects. Arrival is measured as in the clock tree stage,
# at the register clock pins against their mean. Behind an odd number of
# inverters the falling arrival is taken, which is the one that the rising
# clock edge at the pad makes.
proc pin_arrival {iterm inverted} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [get_property $pin [expr {$inverted ? "arrival_max_fall" : "arrival_max_rise"}]]
}

proc carries_clock {iterm clock} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [expr {$clock in [lmap item [get_property $pin clocks] {get_name $item}]}]
}

proc clock_root {block clock} {
  set port [get_full_name [get_property [get_clocks $clock] sources]]
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match PAD* [[$inst getMaster] getType]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          return $output
        }
      }
    }
  }
  utl::error FLW 902 "No pad drives clock $clock"
}

foreach clock [lmap item [all_clocks] {get_name $item}] {
  set root [clock_root $block $clock]
  set registers {}
  set srams {}
  set buffers 0
  set levels 0
  set pending [list [list [$root getNet] 0 0]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net level inverted
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master getType] eq "BLOCK"} {
        lappend srams [list $iterm $inverted]
        continue
      }
      set output ""
      foreach candidate [$inst getITerms] {
        if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"
            && [carries_clock $candidate $clock]} {
          set output $candidate
        }
      }
      if {$output ne ""} {
        set next_level $level
        set next_inverted $inverted
        if {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
          incr buffers
          incr next_level
          set levels [expr {max($levels, $next_level)}]
        }
        if {[regexp {^sg13g2_inv_} [$master getName]]} {
          set next_inverted [expr {!$inverted}]
        }
        lappend pending [list [$output getNet] $next_level $next_inverted]
      } elseif {[[$iterm getMTerm] getName] in {CLK GATE_N}} {
        lappend registers [list $iterm $inverted]
      }
    }
  }
  if {[llength $registers] == 0} {
    utl::error FLW 903 "Clock $clock reaches no register"
  }

  set arrivals [lmap entry $registers {pin_arrival {*}$entry}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set line [format "clock %s registers %d buffers %d levels %d pad %.3f min %.3f mean %.3f max %.3f skew %.3f srams %d" \
    $clock [llength $registers] $buffers $levels [pin_arrival $root 0] \
    $earliest $mean $latest [expr {$latest - $earliest}] [llength $srams]]
  if {[llength $srams] > 0} {
    set leads [lmap entry $srams {expr {$mean - [pin_arrival {*}$entry]}}]
    append line [format " lead_min %.3f lead_max %.3f" \
      [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
  }
  puts $out $line
}

close $out
