# ============================================================================
# synth_150.tcl
# gatesyn script for the 150 MHz grade netlist
# ============================================================================

# Output folder and RTL files, from tools.mk
set out_dir [lindex $argv 0]
set sources [lrange $argv 1 end]

set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref

# ----------------------------------------------------------------------------
# Libraries, slow corner
# ----------------------------------------------------------------------------

# The cell library comes first because it sets the units, and the macros
# come last.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro {
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_1P_256x16_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Without the technology LEF the wire estimate falls back to the library's
# wire load model, which is far too pessimistic for IHP.
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Pads must never serve as buffers. The rest is the platform's own list, and
# the clock gates and clock mux that the wrappers instantiate stay as placed.
set_dont_use {
    sg13g2_IOPad*
    sg13g2_lgcp_1
    sg13g2_sighold
    sg13g2_slgcp_1
    sg13g2_dfrbp_2
}

set_thread_count 4

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

# Every register of the RTL keeps its name and polarity, constant and equal
# ones included, so that sign-off can pair the netlist with the RTL bit for
# bit and the equivalence checker can name stored values.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------

read_rtl -top kilsyth_top {*}$sources
read_sdc constraints/kilsyth_150/func.sdc

# gatesyn times rst_n into the falling-edge MISO register against the core
# clock, although the constraints bound every rst_n path to 10 ns. The reset
# paths are therefore left to layout, which buffers them anyway.
set_false_path -from [get_ports rst_n]

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# A further 5% of late derate over the constraints' own leaves room for what
# placement and repair lose.
set_layout_estimate -figures {derate 0.05}

synthesize -effort high -stages $out_dir/synth_stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

report_results                         > $out_dir/synth_results.rpt
report_cell_usage -flat                > $out_dir/synth_cells.rpt
report_estimate -path_count 10         > $out_dir/synth_estimate.rpt
report_checks -path_count 20 -digits 3 > $out_dir/synth_paths.rpt
report_memories                        > $out_dir/synth_memories.rpt

write_netlist $out_dir/synth.v
file copy -force constraints/kilsyth_150/func.sdc $out_dir/synth.sdc
