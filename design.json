{
  "top": "bestla_ilp",
  "files": [
    "rtl/ilp_clock_gate.sv",
    "rtl/ilp_reset_sync.sv",
    "rtl/ilp_fifo.sv",
    "rtl/ilp_stage.sv",
    "rtl/ilp_sram_512x64.sv",
    "rtl/ilp_bist.sv",
    "rtl/ilp_axi_regs.sv",
    "rtl/ilp_mv_write.sv",
    "rtl/ilp_mv_prefetch.sv",
    "rtl/ilp_mv_upsampler.sv",
    "rtl/ilp_motion.sv",
    "rtl/ilp_seq.sv",
    "rtl/ilp_lb_write.sv",
    "rtl/ilp_lb_read.sv",
    "rtl/ilp_res_upsampler.sv",
    "rtl/ilp_combiner.sv",
    "rtl/bestla_ilp.sv"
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
      "tb/ilp_model.sv",
      "tb/ilp_bench_pkg.sv",
      "tb/ilp_reset_watch.sv",
      "tb/ilp_base_source.sv",
      "tb/ilp_north_source.sv",
      "tb/ilp_rec_sink.sv",
      "tb/ilp_motion_agent.sv",
      "tb/ilp_axi_master.sv",
      "tb/ilp_bist_agent.sv",
      "tb/ilp_sequences.sv",
      "tb/ilp_stream_tests.sv",
      "tb/ilp_control_tests.sv",
      "tb/tb_bestla_ilp.sv"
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
  "model": "tb/ilp_model.sv",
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
