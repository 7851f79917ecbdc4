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
