{
  "top": "fec_part",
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
    "rtl/ring_node.sv",
    "rtl/part_table.sv",
    "rtl/dl_fifo.sv",
    "rtl/byte_feed.sv",
    "rtl/cwbuf_wrap.sv",
    "rtl/cw_buf.sv",
    "rtl/readout.sv",
    "rtl/cw_out.sv",
    "rtl/fec_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.47,
      "target_ns": 8.47
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fec_part_tb",
    "files": [
      "tb/fec_part_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/p_basic",
      "tests/cases/p_cut",
      "tests/cases/p_cut_wait",
      "tests/cases/p_block_stage",
      "tests/cases/p_workload",
      "tests/cases/p_short",
      "tests/cases/p_r2",
      "tests/cases/p_mixed",
      "tests/cases/p_gap",
      "tests/cases/p_one_r16",
      "tests/cases/p_one_r2",
      "tests/cases/p_one_r0",
      "tests/cases/p_four_r0",
      "tests/cases/p_burst_r4",
      "tests/cases/p_burst_r6",
      "tests/cases/p_parked_r16",
      "tests/cases/p_parked_r2",
      "tests/cases/p_edge",
      "tests/cases/p_hold",
      "tests/cases/p_slots",
      "tests/cases/p_pairs",
      "tests/cases/p_consecutive",
      "tests/cases/p_wait",
      "tests/cases/p_stall"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=basic",
      "+test=test_mode",
      "+test=workload",
      "+test=rates",
      "+test=mixed",
      "+test=basic +case=p_gap",
      "+test=backpressure",
      "+test=edges",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_all +seed=1 +verilator+rand+reset+2",
      "+test=reset_all +seed=2 +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/partition.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/fec_part/config.mk",
    "sdc": [
      "constraints/fec_part_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bytes_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
