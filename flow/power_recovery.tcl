# ==============================================================================
# power_recovery.tcl
# Power recovery with a record of the cells it changed
# ==============================================================================

proc cell_kinds {block} {
  set kinds [dict create]
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$inst isDoNotTouch]} {
      continue
    }
    dict incr kinds [$master getName]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return [list $kinds [expr {$area / 1e6}]]
}

# The repair is given the setup slack to keep, and the cells whose count
# changed are listed by master.
proc recover_power {block margin args} {
  lassign [cell_kinds $block] before area_before
  repair_timing -recover_power 100 -setup_margin $margin {*}$args
  lassign [cell_kinds $block] after area_after
  foreach name [lsort [dict keys [dict merge $before $after]]] {
    set old [expr {[dict exists $before $name] ? [dict get $before $name] : 0}]
    set new [expr {[dict exists $after $name] ? [dict get $after $name] : 0}]
    if {$old != $new} {
      puts [format "power recovery %-24s %6d to %6d" $name $old $new]
    }
  }
  puts [format "power recovery: area of cells not held %.0f to %.0f um2" $area_before $area_after]
}
