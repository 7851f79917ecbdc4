# ==============================================================================
# clock_picture.tcl
# Clock tree outline data for the clock picture
# ==============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
read_lef $srams/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_lef $srams/RM_IHPSG13_1P_256x16_c2_bm_bist.lef
read_lef $srams/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_def final.def

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(CLOCK_PICTURE_DATA) w]

proc microns {args} {
  lmap value $args {format %.3f [expr {$value / double($::dbu)}]}
}

proc box_line {kind box} {
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  puts $::out "$kind [microns [$box xMin] [$box yMin] $width $height]"
}

# ------------------------------------------------------------------------------
# Outlines
# ------------------------------------------------------------------------------
box_line die [$block getDieArea]
box_line core [$block getCoreArea]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    box_line macro [$inst getBBox]
  }
}

# A DEF holds no core area, so the keep-out corner is taken from the rows.
set row_x {}
set row_y {}
foreach row [$block getRows] {
  lappend row_x [[$row getBBox] xMin]
  lappend row_y [[$row getBBox] yMin]
}
set x1 [tcl::mathfunc::min {*}$row_x]
set y1 [tcl::mathfunc::min {*}$row_y]
set side [expr {int(200.0 * $dbu)}]
puts $out "keepout [microns $x1 $y1 $side $side]"

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------
# A multiplexer is crossed only from A0. A1 carries core_clk in the test
# modes and would pull the bus and SPI trees under core_clk. Clock gates and
# multiplexers are written as gates and add no level.
foreach {clock pad} {core_clk u_pad_core_clk bus_clk u_pad_bus_clk spi_sck u_pad_spi_sck} {
  set driver [[$block findInst $pad] findITerm p2c]
  set pending [list [list $driver 1]]
  set seen {}
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] driver level
    set pending [lrange $pending 1 end]
    set net [$driver getNet]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1

    set points [microns {*}[lrange [$driver getAvgXY] 1 2]]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lappend points {*}[microns {*}[lrange [$iterm getAvgXY] 1 2]]

      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^sg13g2_(buf|inv|slgcp|mux2)} $master match kind]} {
        continue
      }
      if {$kind eq "mux2" && [[$iterm getMTerm] getName] ne "A0"} {
        continue
      }
      set type [expr {$kind in {buf inv} ? "buffer" : "gate"}]
      box_line "$type $clock $level" [$inst getBBox]
      set next [expr {$type eq "buffer" ? $level + 1 : $level}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend pending [list $output $next]
        }
      }
    }
    puts $out "net $clock $level $points"
  }
}

close $out
