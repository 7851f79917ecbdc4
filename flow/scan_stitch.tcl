# ==============================================================================
# scan_stitch.tcl
# Stitch eight scan chains by placement
# ==============================================================================

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains 8

set scan_masters {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set buffer_master [$db findMaster sg13g2_buf_4]

# ------------------------------------------------------------------------------
# Placement to order by
# ------------------------------------------------------------------------------
# The pads fix every port, so the flow skips its placement without I/Os here.
# A placement without timing gives the registers their positions.
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  global_placement -density $::env(PLACE_DENSITY)
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc new_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# ------------------------------------------------------------------------------
# Clock domain of a register
# ------------------------------------------------------------------------------
# A clock pin is traced back through buffers, inverters and clock gates to the
# clock mux or pad that starts its tree. Registers behind one root and edge
# share a domain. Gated branches stay in the domain of their gate's clock.
proc clock_domain {iterm} {
  set inverted 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return "[$net getName]/$inverted"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|clkbuf|dlygate)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^sg13g2_(inv|clkinv)} $master]} {
      set inverted [expr {1 - $inverted}]
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^sg13g2_s?lgcp} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return "[$inst getName]/$inverted"
    }
  }
  return "unclocked/$inverted"
}

# ------------------------------------------------------------------------------
# Registers by domain
# ------------------------------------------------------------------------------
set domains [dict create]
set total 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters
      || [string match $::env(SPARE_PREFIX)* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend domains [clock_domain [$inst findITerm CLK]] [list $inst $x $y]
  incr total
}
if {$total == 0} {
  utl::error FLW 401 "No scan registers found"
}

# Falling-edge domains go first, so that no chain passes from a rising-edge
# register into a falling-edge one, which would lose a bit in every shift.
set order {}
foreach domain [dict keys $domains] {
  lappend order [list $domain [string match */1 $domain] [llength [dict get $domains $domain]]]
}
set order [lsort -integer -decreasing -index 2 $order]
set order [lsort -integer -decreasing -index 1 $order]

# Within a domain the registers are taken in 40 um bands, west to east and
# back, from south to north, so each chain covers a compact strip.
set band [expr {int(40.0 * $dbu)}]
set sequence {}
foreach entry $order {
  set domain [lindex $entry 0]
  set keyed {}
  foreach record [dict get $domains $domain] {
    lassign $record inst x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst $domain]
  }
  foreach record [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend sequence [lrange $record 2 3]
  }
}

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------
# Chain i enters at the core side of the cmd_data[i] pad and leaves through
# scan_out[i] of the scan port block, which the RTL ties low. The tie is found
# in the logic behind the res_data[i] pad, and its net is handed to the chain.
# Where synthesis has folded the tie into that logic, a multiplexer on
# scan_mode is put in front of the pad instead, which gives the same function.
proc scan_out_net {index} {
  set block [ord::get_db_block]
  set pad_iterm [[$block findInst u_pad_res_data_$index] findITerm c2p]
  set frontier [list [$pad_iterm getNet]]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach net $frontier {
      set driver [driver_of $net]
      if {$driver eq "" || [regexp {^sg13g2_(s?df|dl)} [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      foreach iterm [[$driver getInst] getITerms] {
        set input [$iterm getNet]
        if {![$iterm isInputSignal] || $input eq "NULL"} {
          continue
        }
        set source [driver_of $input]
        if {$source ne "" && [[[$source getInst] getMaster] getName] eq "sg13g2_tielo"} {
          odb::dbInst_destroy [$source getInst]
          return $input
        }
        lappend next $input
      }
    }
    set frontier $next
  }

  set mode_net [[[$block findInst u_pad_scan_mode] findITerm p2c] getNet]
  set functional [$pad_iterm getNet]
  set box [[$pad_iterm getInst] getBBox]
  set mux [new_cell [[ord::get_db] findMaster sg13g2_mux2_2] scan_out_mux_$index \
             [$box xMin] [$box yMin]]
  set chain_net [new_net scan_out_$index]
  set pad_net [new_net scan_out_pad_$index]
  $pad_iterm disconnect
  $pad_iterm connect $pad_net
  [$mux findITerm A0] connect $functional
  [$mux findITerm A1] connect $chain_net
  [$mux findITerm S] connect $mode_net
  [$mux findITerm X] connect $pad_net
  return $chain_net
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------
# Every cell added here ends dont_touch, with the net it drives, so that the
# buffer removal ahead of timing-driven placement leaves the tree and tails.
# The flag must be set through the timer, since the database's own flag is
# not kept when the database is written.
set tie_high ""
set lockups 0
set report {}
set base [expr {$total / $chains}]
set extra [expr {$total % $chains}]
set start 0

for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$base + ($chain < $extra ? 1 : 0)}]
  set members [lrange $sequence $start [expr {$start + $length - 1}]]
  incr start $length
  set lines [list "chain $chain length $length in cmd_data\[$chain\] out res_data\[$chain\]"]

  set previous_net [[[$block findInst u_pad_cmd_data_$chain] findITerm p2c] getNet]
  set previous_domain ""
  set previous_clock ""
  set position 0
  foreach member $members {
    lassign $member inst domain
    set box [$inst getBBox]

    # Lockup latch, transparent while the launching clock is low
    if {$previous_domain ne "" && $domain ne $previous_domain
        && ![string match */1 $previous_domain]} {
      if {$tie_high eq ""} {
        set tie_high [new_net scan_lockup_high]
        set tie [new_cell $tie_master scan_lockup_tie [$box xMin] [$box yMin]]
        [$tie findITerm L_HI] connect $tie_high
      }
      set latch [new_cell $latch_master scan_lockup_${chain}_$lockups [$box xMin] [$box yMin]]
      set latch_net [new_net scan_lockup_${chain}_${lockups}_q]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect $previous_clock
      [$latch findITerm RESET_B] connect $tie_high
      [$latch findITerm Q] connect $latch_net
      set previous_net $latch_net
      lappend lines "  lockup [$latch getName]"
      incr lockups
    }

    [$inst findITerm SCD] connect $previous_net
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
      $q connect [new_net "[$inst getName]__q"]
    }
    set previous_net [$q getNet]
    set previous_domain $domain
    set previous_clock [[$inst findITerm CLK] getNet]
    incr position
    lappend lines "  $position [string map {\\ {}} [$inst getName]]"
  }

  if {[string match *meta_q* [[lindex $members end 0] getName]]} {
    utl::error FLW 403 "Chain $chain ends on a synchronizer first stage"
  }

  # Tail buffer into scan_out
  set out_net [scan_out_net $chain]
  set box [[lindex $members end 0] getBBox]
  set tail [new_cell $buffer_master scan_tail_$chain [$box xMin] [$box yMin]]
  [$tail findITerm A] connect $previous_net
  [$tail findITerm X] connect $out_net

  lappend report {*}$lines
}

# ------------------------------------------------------------------------------
# Scan enable tree
# ------------------------------------------------------------------------------
# Every load of scan_en is split in two along the longer side, at a multiple
# of eight, until groups of eight remain, each behind one buffer at its centre.
proc split_group {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$span_x >= $span_y ? 1 : 2}] $loads]
  set groups [expr {([llength $sorted] + $limit - 1) / $limit}]
  set half [expr {$groups / 2 * $limit}]
  return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [split_group [lrange $sorted $half end] $limit]]
}

set enable_net [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
set loads {}
foreach iterm [$enable_net getITerms] {
  if {[$iterm isInputSignal]} {
    set box [[$iterm getInst] getBBox]
    lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] \
                               [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}

set level 0
set buffers 0
while {[llength $loads] > 8} {
  set next {}
  set index 0
  foreach group [split_group $loads 8] {
    set xs [lmap load $group {lindex $load 1}]
    set ys [lmap load $group {lindex $load 2}]
    set x [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
    set buffer [new_cell $buffer_master scan_en_buf_${level}_$index $x $y]
    set net [new_net scan_en_${level}_$index]
    [$buffer findITerm X] connect $net
    foreach load $group {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $enable_net
    lappend next [list [$buffer findITerm A] $x $y]
    incr index
    incr buffers
  }
  set loads $next
  incr level
}

global_connect

set_dont_touch [get_cells {scan_en_buf_* scan_tail_* scan_lockup_* scan_out_mux_*}]
set_dont_touch [get_nets {scan_en_* scan_lockup_* scan_out_*}]

# ------------------------------------------------------------------------------
# Netlist area
# ------------------------------------------------------------------------------
# The core is sized on the cell area of the stitched netlist, before timing
# repair adds its buffers. The floorplan report reads this figure.
set netlist_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] && ![string match $::env(SPARE_PREFIX)* [$inst getName]]} {
    set netlist_area [expr {$netlist_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  }
}
odb::dbDoubleProperty_create $block netlist_cell_area $netlist_area

# ------------------------------------------------------------------------------
# Chain list
# ------------------------------------------------------------------------------
set path $::env(RESULTS_DIR)/scan_chains.txt
set file [open $path w]
puts $file "# Scan chains, generated by flow/scan_stitch.tcl from the placement"
puts $file "# Registers from scan in to scan out, named as in the netlist without escapes"
puts $file [join $report "\n"]
close $file

puts "Scan stitch: $total registers in $chains chains of $base to [expr {$base + ($extra > 0)}],\
  $lockups lockup latches, $buffers scan_en buffers in $level levels"
