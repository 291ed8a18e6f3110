{
  "top": "donghae_seq",
  "files": [
    "rtl/sram_2p_512x32.sv",
    "rtl/sram_1p_512x64.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/iso_clamp.sv",
    "rtl/iso_enable.sv",
    "rtl/march_bist.sv",
    "rtl/site_cache.sv",
    "rtl/site_lookahead.sv",
    "rtl/site_sequencer.sv",
    "rtl/site_vector_out.sv",
    "rtl/site_compare.sv",
    "rtl/site_regs.sv",
    "rtl/seq_site.sv",
    "rtl/top_root_gate.sv",
    "rtl/top_regport.sv",
    "rtl/top_regs.sv",
    "rtl/top_power.sv",
    "rtl/top_loader.sv",
    "rtl/top_request_queue.sv",
    "rtl/top_arbiter.sv",
    "rtl/top_patmem.sv",
    "rtl/top_bist.sv",
    "rtl/donghae_seq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_vec",
      "period_ns": 8.574,
      "target_ns": 8.574
    },
    {
      "port": "clk_reg",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_vec_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "donghae_seq_tb",
    "files": [
      "tb/donghae_seq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=armed_site",
      "+test=broadcast",
      "+test=match_rewrite",
      "+test=fill_race",
      "+test=power_glitch",
      "+test=standby",
      "+test=bist",
      "+test=register_port",
      "+test=credits",
      "+test=late_returns"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/donghae_seq.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "seq_site"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/donghae_seq.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_vector_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
