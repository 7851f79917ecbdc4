# ==============================================================================
# clock_plan.tcl
# Clock tree settings and sink survey before the tree
# ==============================================================================

source [file dirname [info script]]/scan_timing.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Sinks by region
# ------------------------------------------------------------------------------
# A lane channel is the strip between a mirrored bank and the bank above it,
# east of the column's west edge. Sinks in the logic region are told apart by
# their unit.
set mirrored {}
set upright {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_1P_256x64* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
      lappend mirrored [list [$box xMin] [$box yMax]]
    } else {
      lappend upright [$box yMin]
    }
  }
}
set ::channels {}
foreach bank $mirrored {
  lassign $bank west south
  set north [tcl::mathfunc::min {*}[lmap y $upright {expr {$y > $south ? $y : 1e12}}]]
  lappend ::channels [list $west $south $north]
}
set ::channels [lsort -integer -index 1 $::channels]

proc clock_area {inst} {
  lassign [$inst getLocation] x y
  set index 0
  foreach channel $::channels {
    lassign $channel west south north
    if {$x >= $west && $y >= $south && $y < $north} {
      return "channel $index"
    }
    incr index
  }
  return "logic"
}

proc clock_region {inst} {
  set area [clock_area $inst]
  if {$area ne "logic"} {
    return $area
  }
  set name [$inst getName]
  foreach {pattern region} {
    u_core.u_engine* engine   u_core.u_alloc* engine     u_core.u_stream* engine
    u_core.u_hit_list* engine u_core.u_cmd* ports         u_core.u_res_port* ports
    u_core.u_spi* registers   u_core.u_regs* registers    u_core.u_servo* registers
    u_core.u_clk_rst* registers u_core.u_bist* "self-test" scan_lockup* "scan lockups"
  } {
    if {[string match $pattern $name]} {
      return $region
    }
  }
  return other
}

# The walk starts at the core side of each clock pad and passes buffers and
# clock gates. A test multiplexer is crossed only on the input that the
# functional mode selects, so bus and SPI registers count under their clocks.
set survey [dict create]
foreach {clock pad} {core_clk u_pad_core_clk bus_clk u_pad_bus_clk spi_sck u_pad_spi_sck} {
  set pending [list [[[$block findInst $pad] findITerm p2c] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[[$inst getMaster] getType] eq "BLOCK"} {
        dict incr survey "$clock|SRAM clock pins"
      } elseif {[regexp {^sg13g2_(buf|inv|slgcp)} $master]
                || ([regexp {^sg13g2_mux2} $master] && $pin eq "A0")} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {$pin in {CLK GATE_N}} {
        dict incr survey "$clock|[clock_region $inst]"
      }
    }
  }
}
foreach key [lsort [dict keys $survey]] {
  lassign [split $key |] clock region
  puts [format "clock sinks %-9s %-16s %5d" $clock $region [dict get $survey $key]]
}

# ------------------------------------------------------------------------------
# Clock gates split by region and group
# ------------------------------------------------------------------------------
# The registers behind each lane's clock gate are spread over the logic region
# and several lane channels. A gated branch that crosses a bank row must go
# round it, since Metal4 is blocked over the banks, and one that spans the
# logic region needs more levels than the rest of the tree. Each gate's
# registers are therefore cut into groups inside one region, of at most
# CLOCK_GATE_SINKS. The group nearest the gate stays on it and the gate
# moves to that group's centroid. Every other group gets a copy of the gate
# with the same inputs, placed at its centroid.
# Groups are cut by halving the longer side at the median.
proc split_parts {items parts} {
  if {$parts <= 1 || [llength $items] <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set first_parts [expr {($parts + 1) / 2}]
  set first [expr {max(1, $first_parts * [llength $sorted] / $parts)}]
  return [concat [split_parts [lrange $sorted 0 [expr {$first - 1}]] $first_parts] \
                 [split_parts [lrange $sorted $first end] [expr {$parts - $first_parts}]]]
}

proc split_group {items size} {
  return [split_parts $items [expr {int(ceil(double([llength $items]) / $size))}]]
}

proc centroid {items} {
  set sum_x 0
  set sum_y 0
  foreach item $items {
    incr sum_x [lindex $item 0]
    incr sum_y [lindex $item 1]
  }
  return [list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]]
}

# Lockup latches are dont_touch, so they are released while their pin moves.
proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $held
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set split_gates 0
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set output [$gate findITerm GCLK]
  set regions [dict create]
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      dict lappend regions [clock_area [$iterm getInst]] [list $x $y $iterm]
    }
  }
  lassign [$gate getLocation] gate_x gate_y
  set groups {}
  dict for {region items} $regions {
    foreach group [split_group $items $::env(CLOCK_GATE_SINKS)] {
      lassign [centroid $group] x y
      set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
      lappend groups [list $distance $region $group]
    }
  }
  set groups [lsort -real -index 0 $groups]
  lassign [centroid [lindex $groups 0 2]] kept_x kept_y
  $gate setLocation $kept_x $kept_y
  set index 0
  foreach entry [lrange $groups 1 end] {
    lassign $entry distance region group
    incr index
    set loads [lmap item $group {lindex $item 2}]
    set name "[$gate getName]_[string map {{ } _} $region]_$index"
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set copy_x [expr {$sum_x / [llength $loads]}]
    set copy_y [expr {$sum_y / [llength $loads]}]
    $copy setLocation $copy_x $copy_y
    $copy setPlacementStatus PLACED
    foreach pin {CLK GATE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }

    # The test enable comes from the held scan_en tree, whose nets are
    # dont_touch and mostly full at the fanout limit. The copy takes the
    # nearest net of that tree with room for one more load, which carries the
    # same signal, if its driver stands within CLOCK_GATE_ENABLE_REACH.
    # Otherwise the nearest net gets a buffer that takes over two of its
    # loads and also drives the copy. Repair cannot mend a held net, and one
    # that reached five copies across the core broke the slew limit of their
    # test enable pins.
    set enable [[$gate findITerm SCE] getNet]
    if {[$enable isDoNotTouch]} {
      set prefix [regsub {_[0-9_]+$} [$enable getName] {}]
      set best ""
      set best_distance 1e18
      set nearest ""
      set nearest_distance 1e18
      foreach candidate [$block getNets] {
        if {![string match ${prefix}_* [$candidate getName]]} {
          continue
        }
        set driver [net_driver $candidate]
        if {$driver eq ""} {
          continue
        }
        lassign [$driver getAvgXY] found driver_x driver_y
        set distance [expr {abs($driver_x - $copy_x) + abs($driver_y - $copy_y)}]
        if {$distance < $nearest_distance} {
          set nearest $candidate
          set nearest_distance $distance
        }
        if {[llength [$candidate getITerms]] <= 8 && $distance < $best_distance} {
          set best $candidate
          set best_distance $distance
        }
      }
      if {$best ne "" && $best_distance <= $::env(CLOCK_GATE_ENABLE_REACH) * $dbu} {
        set enable $best
        $enable setDoNotTouch 0
        [$copy findITerm SCE] connect $enable
        $enable setDoNotTouch 1
      } elseif {$nearest ne ""} {
        set driver [[net_driver $nearest] getInst]
        set buffer [odb::dbInst_create $block [$driver getMaster] ${name}_enable]
        set enable [odb::dbNet_create $block ${name}_enable_net]
        $buffer setLocation $copy_x $copy_y
        $buffer setPlacementStatus PLACED
        set moved {}
        foreach iterm [$nearest getITerms] {
          if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend moved [list [expr {abs($x - $copy_x) + abs($y - $copy_y)}] $iterm]
          }
        }
        $nearest setDoNotTouch 0
        foreach entry [lrange [lsort -real -index 0 $moved] 0 1] {
          move_pin [lindex $entry 1] $enable
        }
        [$buffer findITerm A] connect $nearest
        [$buffer findITerm X] connect $enable
        [$copy findITerm SCE] connect $enable
        $nearest setDoNotTouch 1
        $enable setDoNotTouch 1
        $buffer setDoNotTouch 1
      } else {
        utl::error FLW 712 "No net of the $prefix tree found for $name"
      }
    } else {
      [$copy findITerm SCE] connect $enable
    }
    incr split_gates
  }
}
detailed_placement
puts "clock gates: $split_gates copies by region"

# ------------------------------------------------------------------------------
# Top of the core_clk tree
# ------------------------------------------------------------------------------
# The registers on the pad net are cut into tap groups of at most
# CLOCK_TAP_SINKS, each inside one region, by halving the longer side of the
# group at the median. A tap buffer stands at each group's centroid. The taps,
# clock gates and test multiplexers of a region are then cut into groups of
# at most 8, each driven by a region buffer at its centroid, and the root
# beside the pad drives the region buffers through repeaters at most
# CLOCK_TRUNK_SPACING apart. The tree builder builds only below the taps,
# the gates and the multiplexers.
proc place_buffer {block master name x y input} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_clock]
  $output setSigType CLOCK
  [$buffer findITerm X] connect $output
  return $output
}

set pad_pin [[$block findInst u_pad_core_clk] findITerm p2c]
set pad_net [$pad_pin getNet]
set registers [dict create]
set branches [dict create]
set sram_pins {}
foreach iterm [$pad_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  lassign [$iterm getAvgXY] found x y
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend sram_pins $iterm
  } elseif {[regexp {^sg13g2_(slgcp|mux2)} $master]} {
    dict lappend branches [clock_area $inst] [list $x $y $iterm]
  } elseif {[[$iterm getMTerm] getName] in {CLK GATE_N}} {
    dict lappend registers [clock_area $inst] [list $x $y $iterm]
  } else {
    utl::error FLW 713 "Unexpected load [$inst getName] ($master) on the core_clk pad net"
  }
}

# The pad cell's output is weak: with six buffers of 16 on its net its slew
# was 0.49 ns and the net took 0.24 ns. It therefore drives only the root
# buffers and the pad buffer beside it, which drives the SRAM root and the
# first buffers of the SRAM branches of the farthest banks. All stand at the
# core edge below the pad.
lassign [$pad_pin getAvgXY] found pad_x pad_y
set core [$block getCoreArea]
set root_y [expr {min($pad_y, [$core yMax] - 10 * $dbu)}]
set pad_cell_net $pad_net
set pad_net [place_buffer $block $::env(CLOCK_ROOT_BUFFER) clock_pad $pad_x $root_y $pad_net]
set sram_root [place_buffer $block $::env(CLOCK_ROOT_BUFFER) clock_sram_root $pad_x $root_y $pad_net]
foreach iterm $sram_pins {
  move_pin $iterm $sram_root
}

# Leaves of up to CLOCK_LEAF_SINKS clock pins, cut from a group of sinks in
# the same way. A leaf whose pins span more than CLOCK_LEAF_SPAN gets the
# larger of the two leaf cells.
proc build_leaves {block input sinks name} {
  set dbu [$block getDbUnitsPerMicron]
  set leaf_count 0
  foreach leaf [split_group $sinks $::env(CLOCK_LEAF_SINKS)] {
    lassign [centroid $leaf] leaf_x leaf_y
    set xs [lmap sink $leaf {lindex $sink 0}]
    set ys [lmap sink $leaf {lindex $sink 1}]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set master [lindex $::env(CLOCK_LEAF_BUFFER) [expr {$span > $::env(CLOCK_LEAF_SPAN) * $dbu}]]
    set leaf_net [place_buffer $block $master ${name}_leaf_$leaf_count $leaf_x $leaf_y $input]
    incr leaf_count
    foreach sink $leaf {
      move_pin [lindex $sink 2] $leaf_net
    }
  }
}

# A tap buffer at the centroid of its group drives its leaves.
set ::taps 0
proc build_tap {block input sinks} {
  lassign [centroid $sinks] x y
  set tap_net [place_buffer $block $::env(CLOCK_TAP_BUFFER) clock_tap_$::taps $x $y $input]
  build_leaves $block $tap_net $sinks clock_tap_$::taps
  incr ::taps
}

proc sinks_of {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $x $y $iterm]
    }
  }
  return $sinks
}

# Region groups of up to 8 taps
set region_groups {}
foreach region [lsort [dict keys $registers]] {
  set items {}
  foreach group [split_group [dict get $registers $region] $::env(CLOCK_TAP_SINKS)] {
    lappend items [list {*}[centroid $group] $group]
  }
  foreach group [split_group $items 8] {
    lappend region_groups [list {*}[centroid $group] $region $group]
  }
}

# Each region buffer has a root of its own beside the pad, which drives the
# trunk wire to it. The roots are shared out among root buffers of up to 8
# roots each. Repeaters stand only where the trunk is longer than
# CLOCK_TRUNK_SPACING. A trunk into a lane channel must run down the
# corridor between the bank column and the free map, because Metal4 is
# blocked over both, and then east along the channel. Led from the pad, one
# such trunk went round the free map and came out 1,225 um longer than its
# estimate, so the root of a channel stands CLOCK_CORRIDOR west of the bank
# column, above the corridor.
# The trunk runs through the points to the region buffer, which stands at
# the last point and is placed by the caller.
proc place_trunk {block name from_x from_y points input} {
  set spacing [expr {$::env(CLOCK_TRUNK_SPACING) * [$block getDbUnitsPerMicron]}]
  set count 0
  set index 0
  foreach point $points {
    lassign $point to_x to_y
    set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    set legs [expr {max(1, int(ceil(double($length) / $spacing)))}]
    set placed [expr {$index == [llength $points] - 1 ? $legs - 1 : $legs}]
    for {set leg 1} {$leg <= $placed} {incr leg} {
      set x [expr {int($from_x + ($to_x - $from_x) * $leg / double($legs))}]
      set y [expr {int($from_y + ($to_y - $from_y) * $leg / double($legs))}]
      set input [place_buffer $block $::env(CLOCK_TRUNK_BUFFER) ${name}_repeater_$count $x $y $input]
      incr count
    }
    set from_x $to_x
    set from_y $to_y
    incr index
  }
  return $input
}

set feeds {}
set pad_buffers 0
set region_buffers 0
if {[info exists ::env(CLOCK_TOP)] && $::env(CLOCK_TOP) eq "h"} {

  # Trunk and H
  # Each region group is entered at its region buffer, or for a lane channel
  # at the channel's mouth in the corridor. A root buffer beside the pad,
  # fed by the pad cell, drives a trunk to a centre buffer at the middle of
  # the entries, which drives an arm buffer
  # at the middle of each quarter of them. A root stands beside its arm, or
  # at the mouth of its channel, so that no trunk has to find its own way
  # round the free map into a channel.
  set entries {}
  foreach region_group $region_groups {
    lassign $region_group region_x region_y region group
    set entry_x $region_x
    if {[regexp {^channel ([0-9]+)$} $region -> index]} {
      set entry_x [expr {[lindex $::channels $index 0] - $::env(CLOCK_CORRIDOR) * $dbu}]
    }
    lappend entries [list $entry_x $region_y $region_group]
  }
  lassign [centroid $entries] centre_x centre_y
  set spine [place_buffer $block $::env(CLOCK_ROOT_BUFFER) clock_centre_root $pad_x $root_y $pad_cell_net]
  set input [place_trunk $block clock_centre $pad_x $root_y [list [list $centre_x $centre_y]] $spine]
  set centre_net [place_buffer $block $::env(CLOCK_ROOT_BUFFER) clock_centre $centre_x $centre_y $input]
  incr pad_buffers
  set arms 0
  foreach arm_group [split_parts $entries 4] {
    lassign [centroid $arm_group] arm_x arm_y
    set input [place_trunk $block clock_arm_$arms $centre_x $centre_y [list [list $arm_x $arm_y]] $centre_net]
    set arm_net [place_buffer $block $::env(CLOCK_ROOT_BUFFER) clock_arm_$arms $arm_x $arm_y $input]
    incr arms
    if {[llength $arm_group] > 7} {
      utl::error FLW 716 "Arm $arms drives [llength $arm_group] roots, more than 7"
    }
    foreach entry $arm_group {
      lassign $entry entry_x entry_y region_group
      lassign $region_group region_x region_y region group
      set at_x $arm_x
      set at_y $arm_y
      if {$entry_x != $region_x} {
        set at_x $entry_x
        set at_y $entry_y
      }
      set input [place_buffer $block $::env(CLOCK_ROOT_BUFFER) clock_root_$region_buffers \
        $at_x $at_y $arm_net]
      set input [place_trunk $block clock_region_$region_buffers $at_x $at_y \
        [list [list $region_x $region_y]] $input]
      set region_net [place_buffer $block $::env(CLOCK_TRUNK_BUFFER) \
        clock_region_$region_buffers $region_x $region_y $input]
      lappend feeds [list $region_x $region_y $region $input $region_net \
        [$block findInst clock_root_$region_buffers]]
      incr region_buffers
      foreach item $group {
        build_tap $block $region_net [lindex $item 2]
      }
    }
  }
  puts "core_clk H: centre at ([expr {$centre_x / $dbu}], [expr {$centre_y / $dbu}]) um, $arms arms"
} else {
  foreach pad_group [split_group $region_groups 8] {
    set pad_buffer_net [place_buffer $block $::env(CLOCK_ROOT_BUFFER) clock_root_buffer_$pad_buffers $pad_x $root_y $pad_cell_net]
    incr pad_buffers
    foreach region_group $pad_group {
      lassign $region_group region_x region_y region group
      set trunk_x $pad_x
      if {[regexp {^channel ([0-9]+)$} $region -> index]} {
        set trunk_x [expr {[lindex $::channels $index 0] - $::env(CLOCK_CORRIDOR) * $dbu}]
      }
      set input [place_buffer $block $::env(CLOCK_ROOT_BUFFER) clock_root_$region_buffers \
        $trunk_x $root_y $pad_buffer_net]
      set input [place_trunk $block clock_region_$region_buffers $trunk_x $root_y \
        [list [list $region_x $region_y]] $input]
      set region_net [place_buffer $block $::env(CLOCK_TRUNK_BUFFER) \
        clock_region_$region_buffers $region_x $region_y $input]
      lappend feeds [list $region_x $region_y $region $input $region_net \
        [$block findInst clock_root_$region_buffers]]
      incr region_buffers
      foreach item $group {
        build_tap $block $region_net [lindex $item 2]
      }
    }
  }
}

# A clock gate drives one tap of at most CLOCK_TAP_SINKS registers, and is
# about as slow as a region buffer. It hangs on the trunk of the nearest
# region buffer of its region. A test multiplexer hangs there too, and
# drives one buffer beside it. Its registers are cut into taps in the same
# way, and its taps into pairs, each with a region buffer fed from that
# buffer, which keeps the bus registers of the west and north ports apart.
# Once every trunk of a region is full, the region gets one more root beside
# its first root, whose trunk runs to the gates that are left, because a
# trunk of another region could lead the gate's wire across the bank column.
set gates 0
set test_buffers 0
set extra_roots 0
foreach region [dict keys $branches] {
  foreach branch [dict get $branches $region] {
    lassign $branch x y iterm
    set inst [$iterm getInst]
    set best ""
    set best_distance 1e18
    set first_root ""
    foreach feed $feeds {
      lassign $feed feed_x feed_y feed_region net region_net root
      if {$feed_region ne $region} {
        continue
      }
      if {$first_root eq ""} {
        set first_root $root
      }
      set distance [expr {abs($feed_x - $x) + abs($feed_y - $y)}]
      if {[llength [$net getITerms]] <= 8 && $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq "" && $first_root ne ""} {
      set root_input [[$first_root findITerm A] getNet]
      if {[llength [$root_input getITerms]] > 8} {
        utl::error FLW 717 "No room for another root of $region on [$root_input getName]"
      }
      lassign [$first_root getLocation] root_x root_y
      set name clock_root_$region_buffers
      set best [place_buffer $block $::env(CLOCK_ROOT_BUFFER) $name $root_x $root_y $root_input]
      lappend feeds [list $x $y $region $best "" [$block findInst $name]]
      incr region_buffers
      incr extra_roots
    }
    if {$best eq ""} {
      utl::error FLW 715 "No trunk of its region has room for [[$iterm getInst] getName]"
    }
    move_pin $iterm $best
    if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm GCLK] getNet]
      foreach group [split_group [sinks_of $output] $::env(CLOCK_TAP_SINKS)] {
        build_tap $block $output $group
      }
      incr gates
    } else {
      set output [[$inst findITerm X] getNet]
      set sinks [sinks_of $output]
      set items {}
      foreach group [split_group $sinks $::env(CLOCK_TAP_SINKS)] {
        lappend items [list {*}[centroid $group] $group]
      }
      lassign [[$inst findITerm X] getAvgXY] found mux_x mux_y
      set test_root [place_buffer $block $::env(CLOCK_ROOT_BUFFER) clock_test_root_$test_buffers \
        $mux_x $mux_y $output]
      foreach group [split_group $items 2] {
        set test_net [place_buffer $block $::env(CLOCK_TRUNK_BUFFER) clock_test_$test_buffers \
          {*}[centroid $group] $test_root]
        incr test_buffers
        foreach item $group {
          build_tap $block $test_net [lindex $item 2]
        }
      }
    }
  }
}
if {$pad_buffers + 1 > 8} {
  utl::error FLW 714 "The pad cell drives $pad_buffers root buffers and the pad buffer, more than 8"
}

# ------------------------------------------------------------------------------
# Clock pins far from their leaf
# ------------------------------------------------------------------------------
# The cuts share out counts, not distances, so a group can take a few
# registers of a far cluster. A clock pin more than CLOCK_LEAF_REACH from its
# leaf moves to the nearest leaf within that reach that has room and the same
# clock source, or else to a new leaf beside it, fed from the nearest tap of
# that source with room. The leaves that lose or gain a pin move to the
# centroid of their pins. A far pin would set its leaf's slew.
proc clock_source {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_slgcp* $master]} {
      return "gate [[[$inst findITerm GATE] getNet] getName]"
    } else {
      return [$inst getName]
    }
  }
}

proc output_net {inst} {
  return [[$inst findITerm X] getNet]
}

set reach [expr {$::env(CLOCK_LEAF_REACH) * $dbu}]
set leaves {}
set tap_buffers {}
set sources [dict create]
set leaf_counts [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(clock_tap_[0-9]+)_leaf_[0-9]+$} [$inst getName]]} {
    lappend leaves $inst
    dict set sources $inst [clock_source [[$inst findITerm A] getNet]]
  } elseif {[regexp {^clock_tap_[0-9]+$} [$inst getName]]} {
    lappend tap_buffers $inst
    dict set sources $inst [clock_source [[$inst findITerm A] getNet]]
    dict set leaf_counts $inst [expr {[llength [[output_net $inst] getITerms]] - 1}]
  }
}

set moved_pins 0
set new_leaves 0
set touched {}
foreach leaf $leaves {
  lassign [[$leaf findITerm X] getAvgXY] found leaf_x leaf_y
  set source [dict get $sources $leaf]
  foreach iterm [[output_net $leaf] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $leaf_x) + abs($y - $leaf_y) <= $reach} {
      continue
    }
    set best ""
    set best_distance $reach
    foreach other $leaves {
      if {$other eq $leaf || [dict get $sources $other] ne $source
          || [llength [[output_net $other] getITerms]] > 8} {
        continue
      }
      lassign [[$other findITerm X] getAvgXY] found other_x other_y
      set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
      if {$distance <= $best_distance} {
        set best $other
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      set tap ""
      set tap_distance 1e18
      foreach candidate $tap_buffers {
        if {[dict get $sources $candidate] ne $source
            || [llength [[output_net $candidate] getITerms]] > 8} {
          continue
        }
        lassign [[$candidate findITerm X] getAvgXY] found tap_x tap_y
        set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
        if {$distance < $tap_distance} {
          set tap $candidate
          set tap_distance $distance
        }
      }
      if {$tap eq ""} {
        utl::warn FLW 718 "No leaf or tap has room for [[$iterm getInst] getName], [expr {round((abs($x - $leaf_x) + abs($y - $leaf_y)) / $dbu)}] um from its leaf"
        continue
      }
      set name "[$tap getName]_leaf_[dict get $leaf_counts $tap]"
      dict incr leaf_counts $tap
      place_buffer $block [lindex $::env(CLOCK_LEAF_BUFFER) 0] $name $x $y [output_net $tap]
      set best [$block findInst $name]
      lappend leaves $best
      dict set sources $best $source
      incr new_leaves
    }
    move_pin $iterm [output_net $best]
    lappend touched $leaf $best
    incr moved_pins
  }
}
foreach leaf [lsort -unique $touched] {
  set pins {}
  foreach iterm [[output_net $leaf] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend pins [list $x $y]
    }
  }
  if {[llength $pins] == 0} {
    set net [output_net $leaf]
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $net
  } else {
    $leaf setLocation {*}[centroid $pins]
  }
}
puts "clock leaves: $moved_pins pins further than $::env(CLOCK_LEAF_REACH) um from their leaf moved, $new_leaves new leaves"
detailed_placement
puts "core_clk top: $pad_buffers root buffers, $region_buffers roots, $extra_roots of them for clock gates alone, $::taps taps, $gates gates, $test_buffers region buffers below the test multiplexers"

# ------------------------------------------------------------------------------
# Clock layers and the tree builder
# ------------------------------------------------------------------------------
# Clock nets are routed, and so priced in the estimates, on the upper layers
# only. The whole tree stands now, so the tree builder keeps it as it is and
# only propagates the clocks.
set_routing_layers -clock $::env(CLOCK_MIN_LAYER)-$::env(CLOCK_MAX_LAYER)
set ::env(CTS_ARGS) [list -keep_tree -apply_ndr none]
