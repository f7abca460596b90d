{
  "top": "nacrite",
  "files": [
    "rtl/clock_gate.v",
    "rtl/sync_2ff.v",
    "rtl/reset_sync.v",
    "rtl/sram_256x64.v",
    "rtl/sram_256x32.v",
    "rtl/metal_rev_bit.v",
    "rtl/metal_rev.v",
    "rtl/ahb_regs.v",
    "rtl/booth_multiplier.v",
    "rtl/carry_save_adder.v",
    "rtl/carry_save_tree.v",
    "rtl/config_sync.v",
    "rtl/cost_out.v",
    "rtl/hypothesis_gen.v",
    "rtl/interpolator.v",
    "rtl/prefix_adder.v",
    "rtl/reciprocal.v",
    "rtl/sequencer.v",
    "rtl/signed_square.v",
    "rtl/stream_in.v",
    "rtl/tap_fetch.v",
    "rtl/variance.v",
    "rtl/warp.v",
    "rtl/window_rf.v",
    "rtl/nacrite.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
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
      "sync": true
    }
  ],
  "bench": {
    "top": "nacrite_tb",
    "files": [
      "tb/nacrite_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1fs",
    "plusargs": [
      "+test=workload",
      "+test=hits",
      "+test=window",
      "+test=edges",
      "+test=order",
      "+test=backpressure",
      "+test=ahb",
      "+test=commit",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=both_resets +seed=3",
      "+test=mixed +seed=9"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/nacrite_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/nacrite_func.sdc"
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