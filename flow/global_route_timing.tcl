# ==============================================================================
# global_route_timing.tcl
# Timing on route estimates after global routing
# ==============================================================================

source [file dirname [info script]]/stage_timing.tcl
report_stage_timing func global
