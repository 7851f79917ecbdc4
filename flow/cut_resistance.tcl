# ==============================================================================
# cut_resistance.tcl
# Via resistance from the technology LEF before extraction
# ==============================================================================

# The platform's RC settings leave every via layer in the database at a tenth
# of the technology LEF's resistance (2 ohm against 20 on Via1 to Via4), while
# sign-off extracts with the LEF's values. At a tenth, hold from the bus tree
# into the core tree reads up to 0.044 ns optimistic at the fast corner, so
# the LEF's values are set again ahead of extract_parasitics.
set tech [ord::get_db_tech]
set layer NULL
set lef [open $::env(TECH_LEF)]
while {[gets $lef line] >= 0} {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer [$tech findLayer $name]
  } elseif {[regexp {^\s*END\s} $line]} {
    set layer NULL
  } elseif {$layer ne "NULL" && [$layer getType] eq "CUT" &&
            [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
    puts [format "Via resistance %-8s %6.2f ohm, was %6.2f" \
      [$layer getName] $ohms [$layer getResistance]]
    $layer setResistance $ohms
  }
}
close $lef
