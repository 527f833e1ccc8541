{
  "top": "fss_top",
  "files": [
    "rtl/fss_pkg.sv",
    "rtl/fss_[!p]*.sv",
    "rtl/fss_p[!k]*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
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
    "top": "fss_tb",
    "files": [
      "tb/fss_ref_pkg.sv",
      "tb/fss_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 6,
    "plusargs": [
      "+test=workload",
      "+test=basic",
      "+test=order",
      "+test=release_load",
      "+test=races",
      "+test=timeouts",
      "+test=pending_full",
      "+test=ahb",
      "+test=resets",
      "+test=reset_sweep +verilator+rand+reset+2 +verilator+seed+7",
      "+test=ageing",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/fss_ref_pkg.sv",
  "macros": [
    {
      "name": "fakeram7_128x64",
      "model": [
        "tb/models/fakeram7_128x64.sv"
      ]
    },
    {
      "name": "fakeram7_64x256",
      "model": [
        "tb/models/fakeram7_64x256.sv"
      ]
    },
    {
      "name": "fakeram7_256x34"
    },
    {
      "name": "fakeram_256x128"
    },
    {
      "name": "fss_bank"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fss_top/config.mk",
    "sdc": [
      "flow/fss_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pair_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
