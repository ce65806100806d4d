{
  "top": "rcb",
  "files": [
    "rtl/rcb_pkg.sv",
    "rtl/rcb_sync.sv",
    "rtl/rcb_clock_gate.sv",
    "rtl/rcb_sram_data.sv",
    "rtl/rcb_sram_tag.sv",
    "rtl/rcb_ingress_fifo.sv",
    "rtl/rcb_allocator.sv",
    "rtl/rcb_fp32_add.sv",
    "rtl/rcb_line_buffer.sv",
    "rtl/rcb_bank.sv",
    "rtl/rcb_drain.sv",
    "rtl/rcb_core_control.sv",
    "rtl/rcb_ahb_slave.sv",
    "rtl/rcb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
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
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rcb_tb",
    "files": [
      "tb/rcb_tb_fp32.sv",
      "tb/rcb_tb_scoreboard.sv",
      "tb/rcb_tb_l2.sv",
      "tb/rcb_tb_ingress.sv",
      "tb/rcb_tb_ahb_master.sv",
      "tb/rcb_tb_reset.sv",
      "tb/rcb_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 3,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=hotline",
      "+test=flush",
      "+test=flush_phases",
      "+test=registers",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=reset_both +seed=3 +verilator+rand+reset+2",
      "+test=fp_corners",
      "+test=vectors"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rcb_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rcb_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_distinct_entry_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}