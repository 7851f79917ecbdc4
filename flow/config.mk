# ==============================================================================
# config.mk
# Layout flow settings for the Kilsyth-BCM chip
# ==============================================================================

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)
FLOW_DIR    := $(PROJECT_DIR)/flow
SRAM_DIR     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS        = RM_IHPSG13_1P_256x64_c2_bm_bist \
               RM_IHPSG13_1P_256x16_c2_bm_bist \
               RM_IHPSG13_2P_256x32_c2_bm_bist

# ------------------------------------------------------------------------------
# Design and netlist
# ------------------------------------------------------------------------------
export PLATFORM                      = ihp-sg13g2
export DESIGN_NAME                   = kilsyth_top
export DESIGN_NICKNAME               = kilsyth
export SYNTH_NETLIST_FILES          ?= $(PROJECT_DIR)/build/kilsyth/synth.v
export SDC_FILE                     ?= $(PROJECT_DIR)/constraints/func.sdc

# ------------------------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------------------------
export CORNERS                       = slow fast
export SLOW_LIB_FILES                = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                                       $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                                       $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES                = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                                       $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                                       $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_LEFS               = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS               = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_TYP_LIBS           = $(ADDITIONAL_LIBS)
export ADDITIONAL_GDS                = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export DONT_USE_CELLS                = sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# Core of 59 steps of 30.24 um, a whole number of sites and rows, inside
# 340 um of pad ring on every side.
export DIE_AREA                      = 0 0 2464.80 2464.80
export CORE_AREA                     = 340.32 340.20 2124.48 2124.36
export PLACE_SITE                    = CoreSite
export FOOTPRINT_TCL                 = $(FLOW_DIR)/floorplan.tcl
export MAKE_TRACKS                   = $(FLOW_DIR)/tracks.tcl
export DONT_BUFFER_PORTS             = 1
export POST_FLOORPLAN_TCL            = $(FLOW_DIR)/scan_swap.tcl

# Synthesis buffers are taken out at the floorplan. Otherwise the floorplan
# step repairs timing on a netlist that has no placement yet.
export REMOVE_ABC_BUFFERS            = 1

# Macros and rows
export MACRO_PLACEMENT_TCL           = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO              = 10 10
export TAPCELL_TCL                   = $(FLOW_DIR)/keepout.tcl

# Spare cells
# Groups of spare gates stand on a grid over the logic region and along the
# lane channels, clear of the channel mouths, so that a late logic fix can be
# made in metal alone. The mix follows the netlist's most used cells.
export POST_TAPCELL_TCL              = $(FLOW_DIR)/spare_cells.tcl
export SPARE_PREFIX                  = spare_
export SPARE_CELLS                   = sg13g2_inv_1 sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nand2_1 \
                                       sg13g2_nor2_1 sg13g2_and2_1 sg13g2_or2_1 sg13g2_xor2_1 \
                                       sg13g2_mux2_1 sg13g2_buf_4 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_1
export SPARE_TIE                     = sg13g2_tielo
export SPARE_REACH                   = 150
export SPARE_MOUTH                   = 100

# Grid
export PDN_TCL                       = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL                  = $(FLOW_DIR)/check_floorplan.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
export PLACE_DENSITY                 = 0.50
export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL          = $(FLOW_DIR)/scan_timing.tcl
export POST_GLOBAL_PLACE_TCL         = $(FLOW_DIR)/check_place.tcl

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export PRE_DETAIL_PLACE_TCL          = $(FLOW_DIR)/scan_enable.tcl
export SCAN_ENABLE_TOP_LEVEL         = 2
export SCAN_ENABLE_TOP_CELL          = sg13g2_buf_16

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# The tree is placed from the plan in the layout notes, section 6: root
# buffers of 16 on the pad cell, roots of 16 beside the pad, one trunk to
# each region buffer of 16, taps of 8 for up to 64 registers, and leaves of 2
# (of 4 where their pins span more than 120 um) for up to 8 clock pins, the
# kit's fanout limit. A clock pin further than CLOCK_LEAF_REACH (um) from its
# leaf moves to a nearer one. Lane clock gates are copied for every group of
# up to 64 of their registers, and a copy takes its test enable from a
# scan_en net whose driver lies within CLOCK_GATE_ENABLE_REACH (um). Clock
# nets are routed on Metal4 and Metal5 at double spacing.
export PRE_CTS_TCL                   = $(FLOW_DIR)/clock_plan.tcl
export CLOCK_ROOT_BUFFER             = sg13g2_buf_16
export CLOCK_TRUNK_BUFFER            = sg13g2_buf_16
export CLOCK_TRUNK_SPACING           = 2500
export CLOCK_CORRIDOR                = 20
export CLOCK_TAP_BUFFER              = sg13g2_buf_8
export CLOCK_TAP_SINKS               = 64
export CLOCK_LEAF_BUFFER             = sg13g2_buf_2 sg13g2_buf_4
export CLOCK_LEAF_SINKS              = 8
export CLOCK_LEAF_SPAN               = 120
export CLOCK_LEAF_REACH              = 150
export CLOCK_GATE_SINKS              = 64
export CLOCK_GATE_ENABLE_REACH       = 200
export CLOCK_NET_SPACING             = *2
export CLOCK_MIN_LAYER               = Metal4
export CLOCK_MAX_LAYER               = Metal5
export SKIP_CTS_REPAIR_TIMING        = 1
export POST_CTS_TCL                  = $(FLOW_DIR)/clock_tree.tcl
export CONSTRAINTS_SDC               = $(SDC_FILE)

# The balance after the tree makes early region buffers and taps smaller,
# one size at a time, within this tolerance of the latest branch (ns). A
# clock gate still early by more than CLOCK_BALANCE_GATE_MARGIN (ns) hangs
# one level lower or behind a buffer of its own. The ECO sizes the taps
# again on extracted wires.
export CLOCK_BALANCE_CELLS           = sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2
export CLOCK_BALANCE_TOLERANCE       = 0.02
export CLOCK_BALANCE_GATE_MARGIN     = 0.08

# The SRAM clock pins are moved to an early branch after the tree is built,
# taken from a tree net within reach of the pins (um), with repeaters as on
# the trunk. The aim is read on placement estimates, and the routed leads
# come out 0.1 to 0.25 ns larger, the more so the longer the branch (layout
# notes, section 6.10).
export SRAM_CLOCK_LEAD_MIN           = 0.5
export SRAM_CLOCK_LEAD_MAX           = 1.0
export SRAM_CLOCK_LEAD_AIM           = 0.8
export SRAM_CLOCK_REACH              = 2500
export SRAM_CLOCK_SPACING            = 2500
export SRAM_CLOCK_BUFFER             = sg13g2_buf_16 sg13g2_buf_8

# Hold margin of the repairs at every endpoint (layout notes, section 6.11),
# carried as hold uncertainty by flow/hold_margin.tcl
export SETUP_SLACK_MARGIN            = 0.0
export POWER_RECOVERY_MARGIN         = 0.3
export HOLD_MARGIN                   = 0.05
export HOLD_SLACK_MARGIN             = -0.001

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
export MIN_ROUTING_LAYER             = Metal2
export MAX_ROUTING_LAYER             = Metal5

# ------------------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------------------
# The clock tree nets are routed first in the hook, with the other nets held
# back, and the flow's global routing command routes those in the
# incremental session that the hook leaves open (layout notes, section 7.1).
export PRE_GLOBAL_ROUTE_TCL          = $(FLOW_DIR)/global_route.tcl
export GLOBAL_ROUTE_ARGS             = -end_incremental -verbose
export POST_GLOBAL_ROUTE_TCL         = $(FLOW_DIR)/global_route_timing.tcl
export METAL2_ADJUSTMENT             = 0.65
export METAL3_ADJUSTMENT             = 0.5
export UPPER_ADJUSTMENT              = 0.15
export MAX_REPAIR_ANTENNAS_ITER_GRT  = 5

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------
export MAX_REPAIR_ANTENNAS_ITER_DRT  = 5

# Decap cells break rule M1.b next to Metal1 wires, so only plain fill is used.
export FILL_CELLS                    = sg13g2_fill_1 sg13g2_fill_2

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------
# Sign-off extracts the slow corner with its maximum wire capacitance, about
# 11% above the flow's nominal rules, so slew and load are repaired with room.
export ECO_SLEW_MARGIN               = 15
export ECO_CAP_MARGIN                = 15

# The nominal extraction is timed with its capacitance scaled at each corner,
# as sign-off times it (maximum RC at slow, minimum at fast). With the nominal
# wires at both corners a wire-loaded path to lane 7 read +0.46 ns in the ECO
# and -0.017 ns in sign-off.
export ECO_RC_SCALE                  = slow 1.12 fast 0.88

# Even so, the ECO's own extraction read one such path 61 ps better than
# sign-off did, so setup is repaired to 0.1 ns in the ECO.
export ECO_SETUP_MARGIN              = 0.1

# Sign-off limits clock slew to 0.15 ns at the typical corner, which the
# flow does not time. A leaf at 0.248 ns on the slow corner read 0.156 ns
# there, so leaves slower than 0.21 ns at the slow corner are upsized.
export ECO_CLOCK_SLEW                = 0.21

# ------------------------------------------------------------------------------
# Finishing
# ------------------------------------------------------------------------------
export PRE_FINAL_REPORT_TCL          = $(FLOW_DIR)/ports.tcl
export PORT_LAYER                    = Metal5

# Static drop is left to sign-off, which feeds the grid from the pads.
export PWR_NETS_VOLTAGES             =
export GND_NETS_VOLTAGES             =
