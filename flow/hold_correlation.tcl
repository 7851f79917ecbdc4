# ==============================================================================
# hold_correlation.tcl
# Synchronizer hold slack of one view at the fast corner
# ==============================================================================

set view $::env(CORRELATION_VIEW)
set work $::env(CORRELATION_WORK)

# ------------------------------------------------------------------------------
# Libraries, database and constraints
# ------------------------------------------------------------------------------
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(CORRELATION_DB)
read_sdc $::env(CORRELATION_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# The flow view is extracted and scaled at each corner as in the ECO rounds,
# with the platform's RC settings first and the LEF's via resistance after
# them. The sign-off view reads the run's own SPEF, which carries the
# capacitance factor of its corner in its unit, and is timed with on-chip
# variation as sign-off times it.
if {$view eq "flow"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  source [file dirname [info script]]/cut_resistance.tcl

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $work/flow.spef
  foreach {corner factor} $::env(ECO_RC_SCALE) {
    puts [exec python3 $::env(SPEF_SCALE) $work/flow.spef $work/flow_$corner.spef $factor]
    read_spef -corner $corner $work/flow_$corner.spef
  }
} elseif {$view eq "signoff"} {
  read_spef -corner fast $::env(CORRELATION_SPEF)
  set_operating_conditions -analysis_type on_chip_variation
} else {
  utl::error FLW 921 "CORRELATION_VIEW is $view, not flow or signoff"
}

# ------------------------------------------------------------------------------
# Synchronizer endpoints
# ------------------------------------------------------------------------------
# The D pins of the first stage (meta_q) of every Gray pointer synchronizer
# between the bus and core domains
set first_stage {^u_core\.u_(hit_list\.g_read|cmd_fifo\.g_write|cmd_fifo\.g_read)_sync\[[0-9]+\]\.u_sync\.meta_q[^/]*/D$}
set endpoints {}
foreach pin [all_registers -edge_triggered -data_pins] {
  if {[regexp $first_stage [get_full_name $pin]]} {
    lappend endpoints $pin
  }
}
if {[llength $endpoints] != 15} {
  utl::error FLW 922 "[llength $endpoints] synchronizer endpoints found, not 15"
}

# ------------------------------------------------------------------------------
# Hold slack at the fast corner
# ------------------------------------------------------------------------------
set out [open $::env(CORRELATION_OUT) w]
foreach pin $endpoints {
  set name [get_full_name $pin]
  set ends [find_timing_paths -path_delay min -to $pin -corner fast \
              -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] != 1} {
    utl::error FLW 923 "No hold path to $name at the fast corner"
  }
  set line [format "%s %.6f" $name [get_property [lindex $ends 0] slack]]
  puts $line
  puts $out $line
}
close $out
