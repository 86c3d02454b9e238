{
  "top": "halibut",
  "files": [
    "rtl/halibut_pkg.sv",
    "rtl/converter_pkg.sv",
    "rtl/bank_sram.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_sync_clear.sv",
    "rtl/revision_bit.sv",
    "rtl/sync_2ff.sv",
    "rtl/converter_access.sv",
    "rtl/converter_address.sv",
    "rtl/converter_bank_stage.sv",
    "rtl/converter_clear.sv",
    "rtl/converter_delay.sv",
    "rtl/converter_lateral.sv",
    "rtl/converter_mapper.sv",
    "rtl/converter_packer.sv",
    "rtl/converter_radial.sv",
    "rtl/converter_walker.sv",
    "rtl/converter.sv",
    "rtl/row_store_sram.sv",
    "rtl/halibut_access_scheduler.sv",
    "rtl/halibut_band_control.sv",
    "rtl/halibut_beam_port.sv",
    "rtl/halibut_config_transfer.sv",
    "rtl/halibut_partition_port.sv",
    "rtl/halibut_pass_through.sv",
    "rtl/halibut_persistence.sv",
    "rtl/halibut_pixel_stream.sv",
    "rtl/halibut_registers.sv",
    "rtl/halibut_ring_node.sv",
    "rtl/halibut_segment_gather.sv",
    "rtl/halibut_segment_queue.sv",
    "rtl/halibut_status_snapshot.sv",
    "rtl/halibut.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "ring_clk",
      "period_ns": 50,
      "target_ns": 50
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "halibut_tb",
    "files": [
      "model/halibut_model_pkg.sv",
      "tb/halibut_tb_pkg.sv",
      "tb/halibut_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=frames +seed=1",
      "+test=workload +seed=1",
      "+test=core_reset +seed=1",
      "+test=ring_reset +seed=1",
      "+test=config +seed=1",
      "+test=persist +seed=1",
      "+test=stress +seed=1",
      "+test=zoom +seed=1",
      "+test=peak +seed=1",
      "+test=peak_switch +seed=1",
      "+test=peak_reset +seed=1",
      "+test=beam_rate +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/halibut_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "converter"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/halibut/config.mk",
    "sdc": [
      "constraints/halibut_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
