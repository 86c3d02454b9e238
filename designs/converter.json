{
  "top": "converter",
  "files": [
    "rtl/halibut_pkg.sv",
    "rtl/converter_pkg.sv",
    "rtl/bank_sram.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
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
    "rtl/converter.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "converter_tb",
    "files": [
      "model/halibut_model_pkg.sv",
      "tb/halibut_tb_pkg.sv",
      "tb/converter_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=credits +seed=1 +credits=prompt +part=1 +view=3",
      "+test=credits +seed=2 +credits=held",
      "+test=credits +seed=3 +credits=held +part=1",
      "+test=credits +seed=4 +credits=held +part=2 +view=4",
      "+test=credits +seed=5 +credits=held +part=3",
      "+test=credits +seed=6 +credits=held +part=2 +view=0",
      "+test=core_reset +seed=7 +part=2",
      "+test=clear_reset +seed=8 +part=3",
      "+test=boundary +seed=9 +part=1",
      "+test=boundary +seed=10 +part=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/halibut_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/converter/config.mk",
    "sdc": [
      "constraints/converter_func.sdc"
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
