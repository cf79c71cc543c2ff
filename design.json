{
  "top": "sense_dob",
  "files": [
    "rtl/dob_pkg.sv",
    "rtl/dob_clk_ctrl.sv",
    "rtl/dob_clk_mux.sv",
    "rtl/dob_csr.sv",
    "rtl/dob_csr_events.sv",
    "rtl/dob_ecc_dec.sv",
    "rtl/dob_ecc_enc.sv",
    "rtl/dob_icg.sv",
    "rtl/dob_mem_mgr.sv",
    "rtl/dob_merge_window.sv",
    "rtl/dob_rbuf.sv",
    "rtl/dob_rep_port.sv",
    "rtl/dob_req_cdc.sv",
    "rtl/dob_resp.sv",
    "rtl/dob_rst_sync.sv",
    "rtl/dob_sram_1p.sv",
    "rtl/dob_sram_2p.sv",
    "rtl/dob_sync.sv",
    "rtl/dob_tracker.sv",
    "rtl/dob_voter.sv",
    "rtl/dob_wbuf.sv",
    "rtl/sense_dob.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "clk_mem",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "clk_scan",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_mem_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sense_dob_tb",
    "files": [
      "model/dob_model_pkg.sv",
      "tb/dob_tb_pkg.sv",
      "tb/dob_rep_agent.sv",
      "tb/dob_mem_agent.sv",
      "tb/dob_csr_agent.sv",
      "tb/dob_tests_pkg.sv",
      "tb/sense_dob_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 12,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=single_stream",
      "+test=mixed",
      "+test=vote",
      "+test=errors",
      "+test=stops",
      "+test=resets",
      "+test=csr",
      "+test=mixed +seed=2",
      "+test=mixed +seed=3",
      "+test=stops +seed=2",
      "+test=resets +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dob_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_write_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
