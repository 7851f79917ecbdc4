# ==============================================================================
# pdn.tcl
# Core ring, rails, straps and SRAM grids
# ==============================================================================

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------
# The ring takes the four VDD and four VSS pads. Its two 5 um wires and the
# 4.5 um offset fit in the 20 um between the core and the pad cells.
define_pdn_grid -name core -voltage_domains CORE -connect_to_pads

add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 5.0 -spacings 2.0 \
  -core_offsets 4.5 -connect_to_pads

# Each VDD strap has its VSS strap 2 um beside it, and the 23 pairs are
# centred on the core, so that the rails of both nets are fed within 21 um of
# either core edge. With the nets half a pitch apart, the VSS rails ran 70 um
# from the last strap to the east ring and carried more than the kit's DC
# current density limit of Metal1 there.
#
# The rails end at the core edge and are fed from the straps alone. Joined to
# the ring, the rails of the lane channels carried ring current into the grid
# beside the east pads, up to 1.13 times the Metal1 limit at the fast corner,
# although the cells at their ends draw almost nothing.
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 2.0 -pitch 75.6 -offset 20.58 \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -spacing 2.0 -pitch 75.6 -offset 20.58 \
  -extend_to_core_ring

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ------------------------------------------------------------------------------
# SRAM grids
# ------------------------------------------------------------------------------
# The SRAMs bring VDD!, VDDARRAY! and VSS! up as Metal4 columns. Metal5 straps
# every 20 um cross both the periphery and the array parts of those columns
# and join the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_boundary \
  -voltage_domains CORE -halo 2.0

add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 4.0

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
