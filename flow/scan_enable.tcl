# ==============================================================================
# scan_enable.tcl
# Strongest buffers at the top of the scan_en tree
# ==============================================================================

# The scan_en tree is held as it was stitched, so no repair sizes its
# buffers. Its upper nets span the die, and behind the stitched sg13g2_buf_4
# their slew passed the Liberty limit at the slow corner. The buffers from
# SCAN_ENABLE_TOP_LEVEL up are given the strongest buffer before legalization,
# and held again afterwards. Their nets are also routed at twice the width,
# which halves their resistance, because a detour round the bank column took
# the slew at the buffers below past the limit again.
set master [[ord::get_db] findMaster $::env(SCAN_ENABLE_TOP_CELL)]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^scan_en_buf_(\d+)_\d+$} [$inst getName] -> level]
      && $level >= $::env(SCAN_ENABLE_TOP_LEVEL)} {
    $inst setDoNotTouch 0
    $inst swapMaster $master
    $inst setDoNotTouch 1
    incr swapped
  }
}
puts "scan_en tree: $swapped buffers from level $::env(SCAN_ENABLE_TOP_LEVEL) up are now [$master getName]"

set wide {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^scan_en_buf_(\d+)_\d+$} [$inst getName] -> level]
      && $level >= $::env(SCAN_ENABLE_TOP_LEVEL)} {
    lappend wide [[$inst findITerm A] getNet] [[$inst findITerm X] getNet]
  }
}
create_ndr -name scan_enable_width -width *2
foreach net [lsort -unique $wide] {
  assign_ndr -ndr scan_enable_width -net [$net getName]
}
puts "scan_en tree: [llength [lsort -unique $wide]] nets from level $::env(SCAN_ENABLE_TOP_LEVEL) up routed at twice the width"
