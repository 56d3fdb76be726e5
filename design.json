{
  "top": "xcc",
  "files": [
    "rtl/xcc_pkg.sv",
    "rtl/xcc.sv",
    "rtl/xcc_arb.sv",
    "rtl/xcc_csr.sv",
    "rtl/xcc_dir.sv",
    "rtl/xcc_flush.sv",
    "rtl/xcc_icg.sv",
    "rtl/xcc_login.sv",
    "rtl/xcc_miss.sv",
    "rtl/xcc_port.sv",
    "rtl/xcc_ram2048x39.sv",
    "rtl/xcc_ram64x256.sv",
    "rtl/xcc_rf128x64.sv",
    "rtl/xcc_ring.sv",
    "rtl/xcc_sync.sv",
    "rtl/xcc_sync2.sv",
    "rtl/xcc_xpipe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0343,
      "target_ns": 1.0343
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "xcc_tb",
    "files": [
      "tb/xcc_ref.sv",
      "tb/xcc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=misses",
      "+test=flush",
      "+test=pinned",
      "+test=core_reset",
      "+test=ring",
      "+test=freeze",
      "+test=freeze_cut",
      "+test=freeze_reset",
      "+test=random",
      "+test=random2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/xcc_ref.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_128x64",
    "fakeram7_2048x39"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/xcc_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
