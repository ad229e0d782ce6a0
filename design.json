{
  "top": "canceller",
  "files": [
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/history_ram.sv",
    "rtl/coefficient_ram.sv",
    "rtl/reference_capture.sv",
    "rtl/history_ring.sv",
    "rtl/delay_search.sv",
    "rtl/basis_generator.sv",
    "rtl/filter_lane.sv",
    "rtl/error_step.sv",
    "rtl/ahb_slave.sv",
    "rtl/register_bridge.sv",
    "rtl/control_registers.sv",
    "rtl/canceller.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.218,
      "target_ns": 12.218
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "canceller_tb",
    "files": [
      "tb/canceller_reference.sv",
      "tb/canceller_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=search",
      "+test=converge_levels",
      "+test=hops_txoff",
      "+test=strobes",
      "+test=saturation",
      "+test=coefficients",
      "+test=ahb",
      "+test=reset_core +seed=3",
      "+test=reset_ahb +seed=1",
      "+test=reset_both +seed=7",
      "+test=reset_both +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/canceller_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_sample",
    "claimed": 8.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
