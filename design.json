{
  "top": "danburite_rxb",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 10.016,
      "target_ns": 10.016
    },
    {
      "port": "clk_adc",
      "period_ns": 10.016,
      "target_ns": 10.016
    },
    {
      "port": "clk_mac",
      "period_ns": 26.041,
      "target_ns": 26.041
    },
    {
      "port": "clk_scan",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_adc_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_mac_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "danburite_rxb_tb",
    "files": [
      "tb/danburite_rxb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bankmap",
      "+test=fullscale",
      "+test=nosts",
      "+test=carrier",
      "+test=agc",
      "+test=drift",
      "+test=resets",
      "+test=resetall +seed=7",
      "+test=backpressure +seed=3",
      "+test=phase",
      "+test=phasestart"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sample_rate_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "FPGA Implementation of Fixed point Integer Divider Using Iterative Array Structure"
    ]
  }
}
