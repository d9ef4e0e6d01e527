{
  "top": "oei",
  "files": [
    "rtl/oei_pkg.sv",
    "rtl/oei.sv",
    "rtl/oei_body_rom.sv",
    "rtl/oei_boys.sv",
    "rtl/oei_boys_rom.sv",
    "rtl/oei_charge_front.sv",
    "rtl/oei_clock_gate.sv",
    "rtl/oei_clock_mux.sv",
    "rtl/oei_contract.sv",
    "rtl/oei_contract_rom.sv",
    "rtl/oei_fma.sv",
    "rtl/oei_fp_engine.sv",
    "rtl/oei_fp_misc.sv",
    "rtl/oei_front_rom.sv",
    "rtl/oei_issue.sv",
    "rtl/oei_lane.sv",
    "rtl/oei_lanes.sv",
    "rtl/oei_loader.sv",
    "rtl/oei_pair_setup.sv",
    "rtl/oei_reg_core.sv",
    "rtl/oei_reg_host.sv",
    "rtl/oei_reg_port.sv",
    "rtl/oei_regfile_64x64.sv",
    "rtl/oei_reset_sync.sv",
    "rtl/oei_result_out.sv",
    "rtl/oei_scratch.sv",
    "rtl/oei_seed_rom.sv",
    "rtl/oei_sequencer.sv",
    "rtl/oei_setup_rom.sv",
    "rtl/oei_sram_256x128.sv",
    "rtl/oei_sram_64x256.sv",
    "rtl/oei_sync2.sv",
    "rtl/oei_work_in.sv",
    "rtl/oei_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0666,
      "target_ns": 1.0666
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "oei_tb",
    "files": [
      "tb/oei_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=edges",
      "+test=backpressure +seed=1",
      "+test=groups",
      "+test=regport",
      "+test=reset_core +seed=1",
      "+test=reset_reg +seed=1",
      "+test=reset_both +seed=1",
      "+test=reset_both +seed=2",
      "+test=backpressure +seed=2 +case=groups",
      "+test=backpressure +seed=3 +case=far"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/oei_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/oei_flow.sdc"
    ]
  },
  "goal": {
    "figure": "dd_lane_cycles_per_charge",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
