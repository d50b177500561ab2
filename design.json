{
  "top": "rast_slice",
  "files": [
    "rtl/reset_sync.sv",
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_bank.sv",
    "rtl/word_crossing.sv",
    "rtl/run_fifo.sv",
    "rtl/run_decoder.sv",
    "rtl/recip_seed.sv",
    "rtl/recip_unit.sv",
    "rtl/row_lane.sv",
    "rtl/bank_lane.sv",
    "rtl/bank_arbiter.sv",
    "rtl/readout_sweep.sv",
    "rtl/ahb_regs.sv",
    "rtl/rast_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_rast",
      "period_ns": 12.0,
      "target_ns": 12.0
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_rast_n",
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
    "top": "rast_slice_tb",
    "files": [
      "tb/rast_ref_pkg.sv",
      "tb/rast_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=registers",
      "+test=golden",
      "+test=deposit",
      "+test=deposit +seed=2",
      "+test=decay",
      "+test=stalls",
      "+test=workload",
      "+test=reset_rast",
      "+test=reset_hclk",
      "+test=reset_sweep"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rast_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_deposit_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
