{
  "top": "fec_top",
  "files": [
    "rtl/gf_mul.sv",
    "rtl/gf_inv.sv",
    "rtl/syndrome.sv",
    "rtl/ribm_pe.sv",
    "rtl/ribm.sv",
    "rtl/rs_engine.sv",
    "rtl/chien.sv",
    "rtl/forney.sv",
    "rtl/rs_corrector.sv",
    "rtl/sync_2ff.sv",
    "rtl/rst_sync.sv",
    "rtl/clk_mux.sv",
    "rtl/clk_gate.sv",
    "rtl/ring_node.sv",
    "rtl/part_table.sv",
    "rtl/dl_fifo.sv",
    "rtl/byte_feed.sv",
    "rtl/cwbuf_wrap.sv",
    "rtl/cw_buf.sv",
    "rtl/readout.sv",
    "rtl/cw_out.sv",
    "rtl/fec_part.sv",
    "rtl/clk_rst.sv",
    "rtl/in_port.sv",
    "rtl/path_table.sv",
    "rtl/addr_gen.sv",
    "rtl/reconfig.sv",
    "rtl/bank_sched.sv",
    "rtl/bank_wrap.sv",
    "rtl/xbar.sv",
    "rtl/out_merge.sv",
    "rtl/tone_pipe.sv",
    "rtl/fec_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.47,
      "target_ns": 8.47
    },
    {
      "port": "dmt_clk",
      "period_ns": 14.153,
      "target_ns": 14.153
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "dmt_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fec_top_tb",
    "files": [
      "tb/fec_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/t_depths",
      "tests/cases/t_aligned",
      "tests/cases/t_saturate",
      "tests/cases/t_full_reconfig",
      "tests/cases/t_workload",
      "tests/cases/t_change_again"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=depth_changes",
      "+test=aligned",
      "+test=test_mode",
      "+test=test_mode_traffic",
      "+test=saturate",
      "+test=full_reconfig",
      "+test=workload",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_dmt",
      "+test=reset_all +seed=1 +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/block.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "fec_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/fec_top/config.mk",
    "sdc": [
      "constraints/fec_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
