// ============================================================================
// files.f
// SRAM models and benches of the pattern runs, after the RTL package
// ============================================================================
tests/cases/bist/faulty_sram_pkg.sv
tests/cases/bist/fault_plan_pkg.sv
tests/cases/bist/faulty_sram_array.sv
tests/cases/bist/faulty_sram_check.sv
tests/cases/bist/faulty_sram_1p.sv
tests/cases/bist/faulty_sram_2p.sv
tb/gate_bist/gate_bist_pkg.sv
tb/gate_bist/gate_sram_1p.sv
tb/gate_bist/RM_IHPSG13_1P_256x64_c2_bm_bist.sv
tb/gate_bist/RM_IHPSG13_1P_256x16_c2_bm_bist.sv
tb/gate_bist/RM_IHPSG13_2P_256x32_c2_bm_bist.sv
tb/pattern/pattern_pkg.sv
tb/pattern/pattern_chip.sv
tb/pattern/pattern_generate_tb.sv
tb/pattern/pattern_replay_tb.sv
tb/kit_pads.v
