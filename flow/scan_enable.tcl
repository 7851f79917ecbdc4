# ==============================================================================
# scan_enable.tcl
# Strongest buffers at the top of the scan_en tree
# ==============================================================================

# The scan_en tree is held as it was stitched, so no repair sizes its
# buffers. Its upper nets span the die, and behind the stitched sg13g2_buf_4
# their slew passed the Liberty limit at the slow corner. The buffers from
# SCAN_ENABLE_TOP_LEVEL up are given the strongest buffer before legalization,
# and held again afterwards.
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
