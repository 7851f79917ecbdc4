# ==============================================================================
# handoff.tcl
# Netlists, mode constraints and abstract of the routed chip
# ==============================================================================

set out $::env(HANDOFF_DIR)

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------
# Bond pads, pad fill, corners and filler cells carry no logic, so both
# netlists leave them out. The antenna diodes stay, unlike in the flow's final
# netlist, because the SPEF loads their pins.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {COVER PAD_SPACER CORE_SPACER CORE_WELLTAP}} {
      lappend physical_only [$master getName]
    }
  }
}

write_verilog -remove_cells $physical_only $out/kilsyth_top.v
write_verilog -include_pwr_gnd -remove_cells $physical_only $out/kilsyth_top.pg.v

# ------------------------------------------------------------------------------
# Constraints of each mode
# ------------------------------------------------------------------------------
foreach mode $::env(HANDOFF_MODES) {
  set_mode $mode
  read_sdc $::env(CONSTRAINTS_DIR)/$mode.sdc
  set_propagated_clock [all_clocks]
  write_sdc $out/kilsyth_top_$mode.sdc
}

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------
# The flow moved each signal port onto a Metal5 strip under its bond pad, for
# routing. The abstract puts it back on the bond pad in TopMetal2, where the
# supply ports already are. The database is not written again.
set block [ord::get_db_block]
set top_metal [[[ord::get_db] getTech] findLayer TopMetal2]

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set boxes {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] ne "COVER"} {
      continue
    }
    set transform [$inst getTransform]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $top_metal} {
          set rect [$box getBox]
          $transform apply $rect
          lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
      }
    }
  }
  if {[llength $boxes] != 1} {
    utl::error FLW 811 "Port [$bterm getName] has [llength $boxes] bond pad shapes in TopMetal2"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $top_metal {*}[lindex $boxes 0]
  $bpin setPlacementStatus FIRM
}

write_abstract_lef $out/kilsyth_top.lef
