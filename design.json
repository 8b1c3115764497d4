{
  "top": "felis_ppe",
  "files": [
    "rtl/ppe_pkg.sv",
    "rtl/ppe_sync.sv",
    "rtl/ppe_reset_sync.sv",
    "rtl/ppe_clock_gate.sv",
    "rtl/ppe_sram.sv",
    "rtl/ppe_probe_in.sv",
    "rtl/ppe_set_table.sv",
    "rtl/ppe_gather.sv",
    "rtl/ppe_pair.sv",
    "rtl/ppe_mac.sv",
    "rtl/ppe_window.sv",
    "rtl/ppe_ctrl.sv",
    "rtl/ppe_table_load.sv",
    "rtl/ppe_ahb_regs.sv",
    "rtl/felis_ppe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ppe_tb",
    "files": [
      "tb/ppe_tb_pkg.sv",
      "tb/ppe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=window",
      "+test=bubbles",
      "+test=reset_core +power_up=before",
      "+test=reset_fabric +power_up=with",
      "+test=table_commit",
      "+test=enable",
      "+test=ahb_errors",
      "+test=all_sets",
      "+test=trigger",
      "+test=power_up +power_up=after",
      "+test=trigger_mask"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ppe_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/felis_ppe/config.mk",
    "sdc": [
      "constraints/felis_ppe_func.sdc"
    ]
  },
  "goal": {
    "figure": "period_ns",
    "claimed": 0.909
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
