{
  "top": "rast_slice",
  "files": [
    "build/eco/rtl/reset_sync.sv",
    "build/eco/rtl/sync_2ff.sv",
    "build/eco/rtl/clock_gate.sv",
    "build/eco/rtl/sram_bank.sv",
    "build/eco/rtl/word_crossing.sv",
    "build/eco/rtl/run_fifo.sv",
    "build/eco/rtl/run_decoder.sv",
    "build/eco/rtl/recip_seed.sv",
    "build/eco/rtl/recip_unit.sv",
    "build/eco/rtl/row_lane.sv",
    "build/eco/rtl/bank_lane.sv",
    "build/eco/rtl/bank_arbiter.sv",
    "build/eco/rtl/readout_sweep.sv",
    "build/eco/rtl/ahb_regs.sv",
    "build/eco/rtl/rast_slice.sv"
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
      "+test=registers +eco",
      "+test=golden +eco",
      "+test=deposit +eco",
      "+test=deposit +seed=2 +eco",
      "+test=decay +eco",
      "+test=stalls +eco",
      "+test=workload +eco",
      "+test=reset_rast +eco",
      "+test=reset_hclk +eco",
      "+test=reset_sweep +eco",
      "+test=eco +eco"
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
