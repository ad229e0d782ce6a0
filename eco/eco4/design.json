{
  "top": "canceller",
  "files": [
    "build/eco4/src/rtl/sync_bit.sv",
    "build/eco4/src/rtl/reset_sync.sv",
    "build/eco4/src/rtl/clock_gate.sv",
    "build/eco4/src/rtl/history_ram.sv",
    "build/eco4/src/rtl/coefficient_ram.sv",
    "build/eco4/src/rtl/reference_capture.sv",
    "build/eco4/src/rtl/history_ring.sv",
    "build/eco4/src/rtl/delay_search.sv",
    "build/eco4/src/rtl/basis_generator.sv",
    "build/eco4/src/rtl/filter_lane.sv",
    "build/eco4/src/rtl/error_step.sv",
    "build/eco4/src/rtl/ahb_slave.sv",
    "build/eco4/src/rtl/register_bridge.sv",
    "build/eco4/src/rtl/control_registers.sv",
    "build/eco4/src/rtl/canceller.sv"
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
      "build/eco4/src/tb/canceller_reference.sv",
      "build/eco4/src/tb/canceller_tb.sv"
    ],
    "inc": [
      "build/eco4/src/tb"
    ],
    "data": [
      "build/eco4/src/tests/cases"
    ],
    "defines": {
      "CASE_ROOT": "\"build/eco4/src/tests/cases/\""
    },
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=search",
      "+test=converge_levels",
      "+test=hops_txoff +then=align_restart",
      "+test=strobes +then=enable_clear",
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
  "model": "build/eco4/src/model/canceller_model.py",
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
