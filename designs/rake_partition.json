{
  "top": "rake_partition",
  "files": [
    "rtl/rake_bist_collar.sv",
    "rtl/rake_sram_1p512x64.sv",
    "rtl/rake_coef_store.sv",
    "rtl/rake_clock_gate.sv",
    "rtl/rake_combiner.sv",
    "rtl/rake_code_generator.sv",
    "rtl/rake_despreader.sv",
    "rtl/rake_finger_table.sv",
    "rtl/rake_cmul.sv",
    "rtl/rake_lattice_schedule.sv",
    "rtl/rake_scalar_unit.sv",
    "rtl/rake_lattice_engine.sv",
    "rtl/rake_output_fifo.sv",
    "rtl/rake_reset_sync.sv",
    "rtl/rake_sram_1p256x64.sv",
    "rtl/rake_sample_rings.sv",
    "rtl/rake_scheduler.sv",
    "rtl/rake_sram_2p512x32.sv",
    "rtl/rake_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.68,
      "target_ns": 8.68
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rake_tb",
    "files": [
      "rtl/rake_bist_controller.sv",
      "rtl/rake_pipe_stage.sv",
      "rtl/rake_finger_unit.sv",
      "rtl/rake_output_slice.sv",
      "rtl/rake_sync.sv",
      "rtl/rake_register_block.sv",
      "rtl/rake_register_port.sv",
      "rtl/rake_chip_timer.sv",
      "rtl/rake_sample_packer.sv",
      "rtl/rake_symbol_merger.sv",
      "rtl/rake_tap_controller.sv",
      "rtl/rake_tap.sv",
      "rtl/rake_top.sv",
      "tb/rake_tb_pkg.sv",
      "tb/rake_tb_samples.sv",
      "tb/rake_tb_fingers.sv",
      "tb/rake_tb_symbols.sv",
      "tb/rake_tb_registers.sv",
      "tb/rake_tb_tap.sv",
      "tb/rake_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "instance": "dut.u_partition_0",
    "plusargs": [
      "+test=workload",
      "+test=slots",
      "+test=fingers",
      "+test=headers",
      "+test=energies",
      "+test=staging",
      "+test=traffic +seed=3",
      "+test=backpressure +seed=5",
      "+test=resets +seed=7",
      "+test=bist +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rake_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/rake_partition/config.mk",
    "sdc": [
      "flow/sdc/rake_partition.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
