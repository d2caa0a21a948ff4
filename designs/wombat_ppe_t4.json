{
  "top": "wombat_ppe",
  "files": [
    "rtl/*.sv",
    "rtl/ihp/*.sv"
  ],
  "inc": [],
  "defines": {
    "WOMBAT_THREADS": "4"
  },
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "axi_clk",
      "period_ns": 17.39,
      "target_ns": 17.39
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
      "tb/ppe_fault_cell.sv",
      "tb/RM_IHPSG13_1P_512x32_c2_bm_bist.sv",
      "tb/RM_IHPSG13_1P_512x64_c2_bm_bist.sv",
      "tb/RM_IHPSG13_2P_512x32_c2_bm_bist.sv",
      "tb/wombat_ppe_tb.sv"
    ],
    "inc": [],
    "defines": {
      "WOMBAT_THREADS": "4"
    },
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
      "+test=bist_faults",
      "+test=pairs",
      "+test=walks,walk_order,rule_words",
      "+test=test_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/ppe_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/wombat_ppe_func.sdc"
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
