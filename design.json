{
  "top": "sopris_fse",
  "files": [
    "rtl/fse_assembler.sv",
    "rtl/fse_axil.sv",
    "rtl/fse_bucket.sv",
    "rtl/fse_clk_div.sv",
    "rtl/fse_clk_gate.sv",
    "rtl/fse_counters.sv",
    "rtl/fse_ctx_store.sv",
    "rtl/fse_fst.sv",
    "rtl/fse_hash.sv",
    "rtl/fse_ingress.sv",
    "rtl/fse_ready_list.sv",
    "rtl/fse_reset_pipe.sv",
    "rtl/fse_rule.sv",
    "rtl/fse_rule_match.sv",
    "rtl/fse_sched.sv",
    "rtl/fse_sram_256x128.sv",
    "rtl/fse_sram_256x64.sv",
    "rtl/fse_sram_64x256.sv",
    "rtl/fse_table_port.sv",
    "rtl/fse_trie.sv",
    "rtl/sopris_fse.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "sopris_fse_tb",
    "files": [
      "model/fse_model_pkg.sv",
      "tb/sopris_fse_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=fst",
      "+test=rules",
      "+test=trie",
      "+test=axil",
      "+test=reset_core",
      "+test=reset_axil",
      "+test=backpressure",
      "+test=random +seed=1 +seeds=3",
      "+test=aging",
      "+test=id"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fse_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/sopris_fse_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "XFir: Accelerating New-Flow Setup on Host Servers of a Large Cloud Network, section 3.3"
    ]
  }
}
