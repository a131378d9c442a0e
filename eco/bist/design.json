{
  "top": "bestla_ilp",
  "files": [
    "build/bist/rtl/ilp_clock_gate.sv",
    "build/bist/rtl/ilp_reset_sync.sv",
    "build/bist/rtl/ilp_fifo.sv",
    "build/bist/rtl/ilp_stage.sv",
    "build/bist/rtl/ilp_sram_512x64.sv",
    "build/bist/rtl/ilp_bist.sv",
    "build/bist/rtl/ilp_axi_regs.sv",
    "build/bist/rtl/ilp_mv_write.sv",
    "build/bist/rtl/ilp_mv_prefetch.sv",
    "build/bist/rtl/ilp_mv_upsampler.sv",
    "build/bist/rtl/ilp_motion.sv",
    "build/bist/rtl/ilp_seq.sv",
    "build/bist/rtl/ilp_lb_write.sv",
    "build/bist/rtl/ilp_lb_read.sv",
    "build/bist/rtl/ilp_res_upsampler.sv",
    "build/bist/rtl/ilp_combiner.sv",
    "build/bist/rtl/bestla_ilp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "axi_clk",
      "period_ns": 16.666,
      "target_ns": 16.666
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
    "top": "tb_bestla_ilp",
    "files": [
      "build/bist/tb/ilp_model.sv",
      "build/bist/tb/ilp_bench_pkg.sv",
      "build/bist/tb/ilp_reset_watch.sv",
      "build/bist/tb/ilp_base_source.sv",
      "build/bist/tb/ilp_north_source.sv",
      "build/bist/tb/ilp_rec_sink.sv",
      "build/bist/tb/ilp_motion_agent.sv",
      "build/bist/tb/ilp_axi_master.sv",
      "build/bist/tb/ilp_bist_agent.sv",
      "build/bist/tb/ilp_sequences.sv",
      "build/bist/tb/ilp_stream_tests.sv",
      "build/bist/tb/ilp_control_tests.sv",
      "build/bist/tb/tb_bestla_ilp.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=partial",
      "+test=partial_on",
      "+test=idle",
      "+test=paced",
      "+test=motion,late",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=registers",
      "+test=resets",
      "+test=width",
      "+test=bist,bist_levels"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/bist/tb/ilp_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/bestla_ilp.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_mb",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
