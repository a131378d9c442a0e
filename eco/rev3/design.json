{
  "top": "bestla_ilp",
  "files": [
    "build/rev3/rtl/ilp_clock_gate.sv",
    "build/rev3/rtl/ilp_reset_sync.sv",
    "build/rev3/rtl/ilp_fifo.sv",
    "build/rev3/rtl/ilp_stage.sv",
    "build/rev3/rtl/ilp_sram_512x64.sv",
    "build/rev3/rtl/ilp_bist.sv",
    "build/rev3/rtl/ilp_axi_regs.sv",
    "build/rev3/rtl/ilp_mv_write.sv",
    "build/rev3/rtl/ilp_mv_prefetch.sv",
    "build/rev3/rtl/ilp_mv_upsampler.sv",
    "build/rev3/rtl/ilp_motion.sv",
    "build/rev3/rtl/ilp_seq.sv",
    "build/rev3/rtl/ilp_lb_write.sv",
    "build/rev3/rtl/ilp_lb_read.sv",
    "build/rev3/rtl/ilp_res_upsampler.sv",
    "build/rev3/rtl/ilp_combiner.sv",
    "build/rev3/rtl/bestla_ilp.sv"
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
      "build/rev3/tb/ilp_model.sv",
      "build/rev3/tb/ilp_bench_pkg.sv",
      "build/rev3/tb/ilp_reset_watch.sv",
      "build/rev3/tb/ilp_base_source.sv",
      "build/rev3/tb/ilp_north_source.sv",
      "build/rev3/tb/ilp_rec_sink.sv",
      "build/rev3/tb/ilp_motion_agent.sv",
      "build/rev3/tb/ilp_axi_master.sv",
      "build/rev3/tb/ilp_bist_agent.sv",
      "build/rev3/tb/ilp_sequences.sv",
      "build/rev3/tb/ilp_stream_tests.sv",
      "build/rev3/tb/ilp_control_tests.sv",
      "build/rev3/tb/tb_bestla_ilp.sv"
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
      "+test=bist"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/rev3/tb/ilp_model.sv",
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
