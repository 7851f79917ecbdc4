# ==============================================================================
# global_route.tcl
# Routing layers and capacity before global routing
# ==============================================================================

source [file dirname [info script]]/scan_timing.tcl

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_LAYER)-$::env(CLOCK_MAX_LAYER)

# Metal2 carries the pin access of every cell and the SRAM pins, so most of
# its capacity is held back to keep detailed routing short.
set_global_routing_layer_adjustment Metal2 $::env(METAL2_ADJUSTMENT)
set_global_routing_layer_adjustment Metal3 $::env(METAL3_ADJUSTMENT)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(UPPER_ADJUSTMENT)

# ------------------------------------------------------------------------------
# Clock tree nets first
# ------------------------------------------------------------------------------
# The balance and the early SRAM branches are fitted to the placement
# estimates of the clock nets. Routed together with the signals, a long trunk
# can lose a crowded corridor beside the bank column and go round a macro,
# far later than its estimate. Every clock net above the leaves is therefore
# routed alone first, while the other nets are held back as special nets.
# They are then routed around the tree in the incremental session that the
# flow's global routing command ends (GLOBAL_ROUTE_ARGS).
set block [ord::get_db_block]

# A leaf is a clock net that reaches a register's clock pin. A clock gate's
# clock pin does not count, so the trunks that carry gates stay in the tree.
proc drives_register_clock {net} {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [$master getType] ne "BLOCK"
        && ![string match sg13g2_slgcp* [$master getName]]
        && [[$iterm getMTerm] getName] in {CLK GATE_N}} {
      return 1
    }
  }
  return 0
}

set tree_nets 0
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[$net getSigType] eq "CLOCK" && ![drives_register_clock $net]} {
    incr tree_nets
    continue
  }
  $net setSpecial
  lappend held $net
}
pin_access
global_route
puts "Clock tree nets routed first: $tree_nets, with [llength $held] nets held back"

# Each held net is released and reconnected, which marks it for the
# incremental routing.
global_route -start_incremental
foreach net $held {
  $net clearSpecial
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    set inst [$iterm getInst]
    set inst_held [$inst isDoNotTouch]
    set net_held [$net isDoNotTouch]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $inst_held
    $net setDoNotTouch $net_held
  } else {
    foreach bterm [$net getBTerms] {
      $bterm disconnect
      $bterm connect $net
    }
  }
}
