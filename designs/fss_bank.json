{
  "top": "fss_bank",
  "files": [
    "rtl/fss_pkg.sv",
    "rtl/fss_bank*.sv",
    "rtl/fss_pending_cam.sv",
    "rtl/fss_directory.sv",
    "rtl/fss_hold_queue.sv",
    "rtl/fss_ram_256x34.sv",
    "rtl/fss_ram_256x128.sv",
    "rtl/fss_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fss_tb",
    "instance": "dut.u_bank0",
    "files": [
      "rtl/fss_top.sv",
      "rtl/fss_ahb*.sv",
      "rtl/fss_crossbar.sv",
      "rtl/fss_ingress*.sv",
      "rtl/fss_install.sv",
      "rtl/fss_merge.sv",
      "rtl/fss_port_ready.sv",
      "rtl/fss_queue.sv",
      "rtl/fss_ram_128x64.sv",
      "rtl/fss_ram_64x256.sv",
      "rtl/fss_sync.sv",
      "rtl/fss_tracker*.sv",
      "tb/models/fakeram7_128x64.sv",
      "tb/models/fakeram7_64x256.sv",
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
      "name": "fakeram7_256x34"
    },
    {
      "name": "fakeram_256x128"
    },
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
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fss_bank/config.mk",
    "sdc": [
      "flow/fss_bank/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bank_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
