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
# Clock gates split by region
# ------------------------------------------------------------------------------
# The registers behind each lane's clock gate are spread over the logic region
# and several lane channels. A gated branch that crosses a bank row must go
# round it, since Metal4 is blocked over the banks, and the tree's estimates
# do not see the detour. Each gate therefore gets a copy for every region
# that holds more than CLOCK_GATE_SPLIT of its registers, with the same
# inputs, placed among those registers. The other registers stay on the gate.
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
  set groups [dict create]
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      dict lappend groups [clock_area [$iterm getInst]] $iterm
    }
  }
  set home [clock_area $gate]
  foreach region [dict keys $groups] {
    set loads [dict get $groups $region]
    if {$region eq $home || [llength $loads] <= $::env(CLOCK_GATE_SPLIT)} {
      continue
    }
    set name "[$gate getName]_[string map {{ } _} $region]"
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
    # dont_touch and full at the fanout limit. The copy takes the nearest net
    # of that tree with room for one more load, which carries the same signal.
    set enable [[$gate findITerm SCE] getNet]
    if {[$enable isDoNotTouch]} {
      set prefix [regsub {_[0-9_]+$} [$enable getName] {}]
      set best ""
      set best_distance 1e18
      foreach candidate [$block getNets] {
        if {![string match ${prefix}_* [$candidate getName]] || [llength [$candidate getITerms]] > 8} {
          continue
        }
        set driver [net_driver $candidate]
        if {$driver eq ""} {
          continue
        }
        lassign [$driver getAvgXY] found driver_x driver_y
        set distance [expr {abs($driver_x - $copy_x) + abs($driver_y - $copy_y)}]
        if {$distance < $best_distance} {
          set best $candidate
          set best_distance $distance
        }
      }
      if {$best eq ""} {
        utl::error FLW 712 "No net of the $prefix tree has room for $name"
      }
      set enable $best
      $enable setDoNotTouch 0
      [$copy findITerm SCE] connect $enable
      $enable setDoNotTouch 1
    } else {
      [$copy findITerm SCE] connect $enable
    }
    incr split_gates
  }
}
detailed_placement
puts "clock gates: $split_gates copies by region"

# ------------------------------------------------------------------------------
# Leaf slew and clock layers
# ------------------------------------------------------------------------------
# The leaves aim at the planned slew at the slow corner, which lets a leaf
# buffer drive its full cluster of 8. Clock nets are routed, and so priced
# in the tree's own estimates, on the upper layers only.
set_max_transition -clock_path $::env(CTS_LEAF_SLEW) [all_clocks]
set_routing_layers -clock $::env(CLOCK_MIN_LAYER)-$::env(CLOCK_MAX_LAYER)

# ------------------------------------------------------------------------------
# Tree builder settings
# ------------------------------------------------------------------------------
set ::env(CTS_ARGS) [list \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -tree_buf $::env(CTS_TREE_BUFFER) \
  -sink_clustering_buffer $::env(CTS_LEAF_BUFFER) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -apply_ndr $::env(CTS_NDR)]
if {[info exists ::env(CTS_TOOL_ARGS)]} {
  lappend ::env(CTS_ARGS) {*}$::env(CTS_TOOL_ARGS)
}
