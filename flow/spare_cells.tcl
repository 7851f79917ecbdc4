# ==============================================================================
# spare_cells.tcl
# Spare-cell groups for metal-only logic fixes
# ==============================================================================

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set prefix $::env(SPARE_PREFIX)
set reach [expr {$::env(SPARE_REACH) * $dbu}]
set mouth [expr {int($::env(SPARE_MOUTH) * $dbu)}]
set halo [expr {int([lindex $::env(MACRO_PLACE_HALO) 0] * $dbu)}]

# ------------------------------------------------------------------------------
# Group layout
# ------------------------------------------------------------------------------
# Each spare has its own tie cell on its right, so that a fix cuts the ties
# of the spares it takes and no other. The spares are dealt widest first
# into two rows, which keeps the group near square.
set tie_master [$db findMaster $::env(SPARE_TIE)]
set tie_width [$tie_master getWidth]
set members {}
set index 0
foreach name $::env(SPARE_CELLS) {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 501 "Spare cell $name is not in the library"
  }
  lappend members [list $index $master [expr {[$master getWidth] + $tie_width}]]
  incr index
}

set row_widths {0 0}
set layout {}
foreach member [lsort -integer -decreasing -index 2 $members] {
  lassign $member index master width
  set row [expr {[lindex $row_widths 1] < [lindex $row_widths 0]}]
  lappend layout [list $index $master $row [lindex $row_widths $row]]
  lset row_widths $row [expr {[lindex $row_widths $row] + $width}]
}
set group_width [tcl::mathfunc::max {*}$row_widths]
set layout [lsort -integer -index 0 $layout]

# ------------------------------------------------------------------------------
# Regions by query
# ------------------------------------------------------------------------------
# The bank column is the set of macros that stand against the east core
# edge. Everything west of it and its halo is the logic region, and the row
# bands that run into the column are the lane channels.
set column_x [$core xMax]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                             [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  if {[$box xMax] + 2 * $halo >= [$core xMax]} {
    set column_x [expr {min($column_x, [$box xMin])}]
  }
}
if {$column_x == [$core xMax]} {
  utl::error FLW 502 "No macro column found against the east core edge"
}

set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend segments [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [$box yMax]]
}
set segments [lsort -integer -index 0 $segments]

set bands {}
foreach segment $segments {
  lassign $segment y x1 x2 orient y2
  if {$x2 <= $column_x + $mouth} {
    continue
  }
  if {[llength $bands] > 0 && [lindex $bands end 1] >= $y} {
    lset bands end 1 $y2
  } else {
    lappend bands [list $y $y2]
  }
}

# Placement blockages (the keep-out), and the mouths of the lane channels,
# where the lanes' wires turn into the channels and global routing runs
# short of tracks.
set blocked {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach band $bands {
  lassign $band y1 y2
  lappend blocked [list [expr {$column_x - $mouth}] $y1 [expr {$column_x + $mouth}] $y2]
}
set blocked [concat $blocked $macro_boxes]

# ------------------------------------------------------------------------------
# Grid points
# ------------------------------------------------------------------------------
# A square grid of pitch p leaves no point further than p / sqrt(2) from a
# grid point, so the logic region takes the fewest columns and rows that
# keep the pitch within that bound. A channel of half height h takes one
# line of groups along its middle, 2 sqrt(reach^2 - h^2) apart at most. The
# line starts right at the mouth, since the mouth itself holds no group and
# its far corners would otherwise be out of reach.
set targets {}
set region_x1 [$core xMin]
set region_x2 [expr {$column_x - $halo}]
set region_y1 [$core yMin]
set region_y2 [$core yMax]
set bound [expr {$reach * sqrt(2.0)}]
set columns [expr {int(ceil(($region_x2 - $region_x1) / $bound))}]
set rows [expr {int(ceil(($region_y2 - $region_y1) / $bound))}]
set pitch_x [expr {($region_x2 - $region_x1) / double($columns)}]
set pitch_y [expr {($region_y2 - $region_y1) / double($rows)}]
for {set j 0} {$j < $rows} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    lappend targets [list [expr {$region_x1 + ($i + 0.5) * $pitch_x}] \
                          [expr {$region_y1 + ($j + 0.5) * $pitch_y}] \
                          [expr {$pitch_x / 2}] [expr {$pitch_y / 2}]]
  }
}

foreach band $bands {
  lassign $band y1 y2
  set half [expr {($y2 - $y1) / 2.0}]
  if {$half >= $reach} {
    utl::error FLW 503 "A channel of [expr {2 * $half / $dbu}] um is too tall for one line of groups"
  }
  set span [expr {sqrt($reach * $reach - $half * $half)}]
  set first [expr {$column_x + $mouth + $group_width / 2.0}]
  set last [expr {[$core xMax] - $span}]
  set gaps [expr {int(ceil(($last - $first) / (2.0 * $span)))}]
  set pitch [expr {($last - $first) / double($gaps)}]
  for {set i 0} {$i <= $gaps} {incr i} {
    lappend targets [list [expr {$first + $i * $pitch}] [expr {$y1 + $half}] \
                          [expr {$pitch / 2}] $half]
  }
}

# ------------------------------------------------------------------------------
# Free spot nearest each point
# ------------------------------------------------------------------------------
# A group takes two abutting rows. Its x range must lie inside a row segment
# of both rows and clear of every blocked box, macro halos included. The
# spot nearest the point within its grid cell is taken, and a point whose
# cell has no room (the keep-out) gets no group.
proc free_intervals {segments blocked y1 y2} {
  set lower {}
  set upper {}
  set height [expr {$y2 - $y1}]
  foreach segment $segments {
    lassign $segment y x1 x2
    if {$y == $y1} {
      lappend lower [list $x1 $x2]
    } elseif {$y == $y1 + $height / 2} {
      lappend upper [list $x1 $x2]
    }
  }
  set intervals {}
  foreach a $lower {
    foreach b $upper {
      set x1 [expr {max([lindex $a 0], [lindex $b 0])}]
      set x2 [expr {min([lindex $a 1], [lindex $b 1])}]
      if {$x2 > $x1} {
        lappend intervals [list $x1 $x2]
      }
    }
  }
  foreach box $blocked {
    lassign $box bx1 by1 bx2 by2
    if {$by2 <= $y1 || $by1 >= $y2} {
      continue
    }
    set cut {}
    foreach interval $intervals {
      lassign $interval x1 x2
      if {$bx2 <= $x1 || $bx1 >= $x2} {
        lappend cut $interval
        continue
      }
      if {$bx1 > $x1} {
        lappend cut [list $x1 $bx1]
      }
      if {$bx2 < $x2} {
        lappend cut [list $bx2 $x2]
      }
    }
    set intervals $cut
  }
  return $intervals
}

set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set row_orient [dict create]
foreach segment $segments {
  dict set row_orient [lindex $segment 0] [lindex $segment 3]
}
set row_ys [lsort -integer -unique [lmap segment $segments {lindex $segment 0}]]
set site_x0 [lindex [lindex $segments 0] 1]

set groups {}
foreach target $targets {
  lassign $target tx ty dx dy
  set best {}
  foreach y $row_ys {
    if {![dict exists $row_orient [expr {$y + $row_height}]]} {
      continue
    }
    set cy [expr {$y + $row_height}]
    if {abs($cy - $ty) > $dy} {
      continue
    }
    foreach interval [free_intervals $segments $blocked $y [expr {$y + 2 * $row_height}]] {
      lassign $interval x1 x2
      if {$x2 - $x1 < $group_width} {
        continue
      }
      set x [expr {min(max($tx - $group_width / 2.0, $x1), $x2 - $group_width)}]
      set x [expr {$site_x0 + int(floor(($x - $site_x0) / double($site_width))) * $site_width}]
      if {$x < $x1} {
        incr x $site_width
      }
      if {$x + $group_width > $x2} {
        continue
      }
      set cx [expr {$x + $group_width / 2.0}]
      if {abs($cx - $tx) > $dx} {
        continue
      }
      set distance [expr {hypot($cx - $tx, $cy - $ty)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $x $y]
      }
    }
  }
  if {$best eq ""} {
    puts "Spare cells: no room near ([expr {$tx / $dbu}], [expr {$ty / $dbu}]), no group"
    continue
  }
  lassign $best distance x y
  lappend groups [list $x $y]
  lappend blocked [list $x $y [expr {$x + $group_width}] [expr {$y + 2 * $row_height}]]
}

# ------------------------------------------------------------------------------
# Cells, ties and nets
# ------------------------------------------------------------------------------
# Every spare input is held low by its tie, a flop is therefore held in
# reset, and outputs stay open. Spares, ties and tie nets are marked
# dont_touch, which keeps them out of buffer removal, repair and resizing,
# and fixed, which keeps them where they stand.
foreach term [$tie_master getMTerms] {
  if {[$term getSigType] eq "SIGNAL" && [$term getIoType] eq "OUTPUT"} {
    set tie_output [$term getName]
  }
}

proc place_fixed {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

set number 0
foreach group $groups {
  lassign $group group_x group_y
  set tag [format "%s%02d" $prefix $number]
  foreach entry $layout {
    lassign $entry index master row offset
    set y [expr {$group_y + $row * $row_height}]
    set orient [dict get $row_orient $y]
    set x [expr {$group_x + $offset}]
    set kind [string map {sg13g2_ ""} [$master getName]]
    set name [format "%s_%02d_%s" $tag $index $kind]

    set spare [odb::dbInst_create $block $master $name]
    place_fixed $spare $x $y $orient
    set tie [odb::dbInst_create $block $tie_master ${name}_tie]
    place_fixed $tie [expr {$x + [$master getWidth]}] $y $orient

    set net [odb::dbNet_create $block ${name}_low]
    [$tie findITerm $tie_output] connect $net
    foreach iterm [$spare getITerms] {
      set term [$iterm getMTerm]
      if {[$term getSigType] in {SIGNAL CLOCK} && [$term getIoType] eq "INPUT"} {
        $iterm connect $net
      }
    }
    foreach object [list $spare $tie $net] {
      $object setDoNotTouch 1
    }
  }
  incr number
}

set spares [expr {$number * [llength $layout]}]
puts [format "Spare cells: %d groups of %d cells, %d spares and %d ties, %.1f by %.1f um grid,\
  %d channel lines" $number [llength $layout] $spares $spares [expr {$pitch_x / $dbu}] \
  [expr {$pitch_y / $dbu}] [llength $bands]]
