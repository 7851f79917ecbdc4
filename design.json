{
  "top": "kilsyth_top",
  "files": [
    "rtl/kilsyth_pkg.sv",
    "rtl/allocator.sv",
    "rtl/bist_collar.sv",
    "rtl/bist_ctrl.sv",
    "rtl/clk_rst.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/cmd_fifo.sv",
    "rtl/cmd_port.sv",
    "rtl/compare_lane.sv",
    "rtl/directory_engine.sv",
    "rtl/gray_to_binary.sv",
    "rtl/hit_list.sv",
    "rtl/kilsyth_core.sv",
    "rtl/kilsyth_top.sv",
    "rtl/map_scan.sv",
    "rtl/mbist.sv",
    "rtl/merge.sv",
    "rtl/range_queue.sv",
    "rtl/reg_file.sv",
    "rtl/res_port.sv",
    "rtl/reset_sync.sv",
    "rtl/rotation_divider.sv",
    "rtl/scan_ports.sv",
    "rtl/sequencer.sv",
    "rtl/servo_sampler.sv",
    "rtl/spi_port.sv",
    "rtl/sram_bank.sv",
    "rtl/sram_free_map.sv",
    "rtl/sram_hit_list.sv",
    "rtl/stream_table.sv",
    "rtl/sync_bit.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "bus_clk",
      "period_ns": 20,
      "target_ns": 20
    },
    {
      "port": "spi_sck",
      "period_ns": 50,
      "target_ns": 50
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "kilsyth_tb",
    "files": [
      "model/kilsyth_model_pkg.sv",
      "tb/sram_fault_pkg.sv",
      "tb/kilsyth_bench_pkg.sv",
      "tb/kilsyth_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=writes",
      "+test=bist",
      "+test=streams",
      "+test=destage",
      "+test=reclaim",
      "+test=errors",
      "+test=resets",
      "+test=straps",
      "+test=hitlist",
      "+test=directory",
      "+test=random"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/kilsyth_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
