{
  "top": "wombat_ppe",
  "files": [
    "rtl/*.sv",
    "rtl/sky130/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 11.764,
      "target_ns": 11.764
    },
    {
      "port": "axi_clk",
      "period_ns": 23.528,
      "target_ns": 23.528
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wombat_ppe_tb",
    "files": [
      "tb/ppe_model.sv",
      "tb/ppe_stimulus.sv",
      "tb/wombat_ppe_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/fw/classify.hex",
      "build/fw/dump.hex",
      "build/fw/pairs.hex",
      "build/fw/hammer.hex",
      "build/fw/hashroot.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=axi_reset,axi_reset_valids,axi_reset_busy",
      "+test=backpressure",
      "+test=headers",
      "+test=axi_traffic",
      "+test=halt",
      "+test=bist,bist_halt",
      "+test=pairs",
      "+test=walks,walk_order,rule_words",
      "+test=test_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/ppe_model.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/wombat_ppe_sky130.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_frame",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Customized pipeline and instruction set architecture for embedded processing engines, sections 4 and 5"
    ]
  }
}
