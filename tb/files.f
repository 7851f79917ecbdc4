-DFUNCTIONAL
rtl/kilsyth_pkg.sv
rtl/allocator.sv
rtl/bist_collar.sv
rtl/bist_ctrl.sv
rtl/clk_rst.sv
rtl/clock_gate.sv
rtl/clock_mux.sv
rtl/cmd_fifo.sv
rtl/cmd_port.sv
rtl/compare_lane.sv
rtl/directory_engine.sv
rtl/gray_to_binary.sv
rtl/hit_list.sv
rtl/kilsyth_core.sv
rtl/kilsyth_top.sv
rtl/map_scan.sv
rtl/mbist.sv
rtl/merge.sv
rtl/range_queue.sv
rtl/reg_file.sv
rtl/res_port.sv
rtl/reset_sync.sv
rtl/rotation_divider.sv
rtl/scan_ports.sv
rtl/sequencer.sv
rtl/servo_sampler.sv
rtl/spi_port.sv
rtl/sram_bank.sv
rtl/sram_free_map.sv
rtl/sram_hit_list.sv
rtl/stream_table.sv
rtl/sync_bit.sv
tb/kit_cells.v
tb/kit_pads.v
tb/sram_fault_models.sv
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
model/kilsyth_model_pkg.sv
tb/sram_fault_pkg.sv
tb/kilsyth_bench_pkg.sv
tb/kilsyth_tb.sv
