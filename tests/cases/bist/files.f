// ============================================================================
// files.f
// Sources of the self-test fault-injection testbench
// ============================================================================
rtl/kilsyth_pkg.sv
tb/kit_cells.v
rtl/reset_sync.sv
rtl/bist_ctrl.sv
rtl/bist_collar.sv
rtl/mbist.sv
tests/cases/bist/faulty_sram_pkg.sv
tests/cases/bist/fault_plan_pkg.sv
tests/cases/bist/faulty_sram_array.sv
tests/cases/bist/faulty_sram_check.sv
tests/cases/bist/faulty_sram_1p.sv
tests/cases/bist/faulty_sram_2p.sv
tests/cases/bist/bist_tb.sv
