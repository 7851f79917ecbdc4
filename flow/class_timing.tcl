# ==============================================================================
# class_timing.tcl
# Failing endpoints of one mode grouped by path class
# ==============================================================================

set kit_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set mode $::env(CLASS_MODE)

# ------------------------------------------------------------------------------
# Layout, libraries and extracted wires
# ------------------------------------------------------------------------------
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach macro $macros {
  read_lef $kit_ref/sg13g2_sram/lef/$macro.lef
}
read_def $::env(CLASS_DEF)

define_corners slow fast
read_liberty -corner slow $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $kit_ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty -corner fast $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $kit_ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
foreach macro $macros {
  read_liberty -corner slow $kit_ref/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
  read_liberty -corner fast $kit_ref/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib
}

read_sdc $::env(CLASS_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(CLASS_SPEF_SLOW)
read_spef -corner fast $::env(CLASS_SPEF_FAST)

# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------
# A path takes the first class whose test it meets, in the order below.
proc path_class {start end start_clock end_clock} {
  if {$start_clock ne $end_clock || [string match *meta_q* $end]} {
    return crossing
  }
  if {[string match */GATE $end]} {
    return clock_gate
  }
  if {[string match *u_macro/*_DOUT* $start]} {
    return sram_read
  }
  if {[string match *u_hit_list* $end] || [string match *u_merge.hl_* $end]} {
    return hit_list_write
  }
  if {[string match *u_macro/* $end] && ![string match *u_alloc* $end]} {
    return row_address
  }
  if {[string match *g_lane*bank_* $end] && [string match *u_seq* $start]} {
    return row_address
  }
  if {[string match *u_alloc* $end]} {
    return allocator
  }
  if {[string match *u_regs* $end] || [string match *u_spi* $end] || [string match *u_servo* $end]} {
    return registers
  }
  if {[string match *g_lane* $end] || [string match *u_merge* $end]} {
    return compare
  }
  return sequencer
}

# Combinational cells and the wire share of the data arrival, read from the
# points of the path. A step from an output pin to an input pin is wire, and
# of each cell step the part that the net's wire capacitance makes of the
# driver's load counts as wire too.
proc path_shape {path} {
  set points [get_property $path points]
  set wire 0.0
  set cells 0
  set holds 0
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[string match hold* [get_full_name [get_property $pin instance]]]} {
      set holds 1
    }
    if {$previous ne ""} {
      set step [expr {$arrival - [lindex $previous 1]}]
      if {[get_property [lindex $previous 0] direction] eq "output" &&
          [get_property $pin direction] eq "input"} {
        set wire [expr {$wire + $step}]
      } elseif {[get_property $pin direction] eq "output"} {
        incr cells
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne "" && [get_property $net capacitance] > 0} {
          set fraction [expr {[get_property $net wire_capacitance] / [get_property $net capacitance]}]
          set wire [expr {$wire + $step * $fraction}]
        }
      }
    }
    set previous [list $pin $arrival]
  }
  set first [get_property [lindex $points 0] arrival]
  set total [expr {[lindex $previous 1] - $first}]
  set depth [expr {$cells > 0 ? $cells - 1 : 0}]
  set share [expr {$total > 0 ? 100.0 * $wire / $total : 0.0}]
  return [list $depth $share $holds]
}

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------
set classes {sram_read row_address compare hit_list_write allocator clock_gate registers crossing sequencer}
set out [open $::env(CLASS_REPORT) a]
foreach corner {slow fast} {
  foreach check {max min} {
    set kind [expr {$check eq "max" ? "setup" : "hold"}]
    foreach class [concat $classes hold_buffered] {
      dict set count $class 0
      dict set worst $class 0.0
      dict set total $class 0.0
      dict set shape $class {0 0.0}
    }
    set paths [find_timing_paths -path_delay $check -corner $corner -slack_max 0.0 \
      -group_path_count 100000 -endpoint_path_count 1]
    foreach path $paths {
      set slack [get_property $path slack]
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
      set start_clock ""
      set end_clock ""
      catch {set start_clock [get_name [get_property $path startpoint_clock]]}
      catch {set end_clock [get_name [get_property $path endpoint_clock]]}
      set class [path_class $start $end $start_clock $end_clock]
      lassign [path_shape $path] depth share holds
      set targets [list $class]
      if {$holds} {
        lappend targets hold_buffered
      }
      foreach target $targets {
        dict incr count $target
        dict set total $target [expr {[dict get $total $target] + $slack}]
        if {$slack < [dict get $worst $target]} {
          dict set worst $target $slack
          dict set shape $target [list $depth $share]
          dict set example $target "$start -> $end"
        }
      }
    }
    foreach class [concat $classes hold_buffered] {
      puts $out [format "%-6s %-5s %-5s %-15s endpoints %5d  wns %7.3f  tns %9.3f  depth %3d  wire %5.1f%%" \
        $mode $corner $kind $class [dict get $count $class] [dict get $worst $class] \
        [dict get $total $class] {*}[dict get $shape $class]]
      if {[dict get $count $class] > 0} {
        puts $out [format "%-6s %-5s %-5s %-15s worst %s" $mode $corner $kind $class [dict get $example $class]]
      }
    }
  }
}
close $out
