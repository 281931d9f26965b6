{
  "top": "alkaid_wfq",
  "files": [
    "rtl/wfq_pkg.sv",
    "rtl/alkaid_wfq.sv",
    "rtl/wfq_best2_node.sv",
    "rtl/wfq_clock_gate.sv",
    "rtl/wfq_config.sv",
    "rtl/wfq_credit_gate.sv",
    "rtl/wfq_ecc_dec.sv",
    "rtl/wfq_ecc_enc.sv",
    "rtl/wfq_egress.sv",
    "rtl/wfq_func_state.sv",
    "rtl/wfq_grant_loop.sv",
    "rtl/wfq_hdr_sram.sv",
    "rtl/wfq_hdr_store.sv",
    "rtl/wfq_intake.sv",
    "rtl/wfq_leaf.sv",
    "rtl/wfq_queue_ctrl.sv",
    "rtl/wfq_recip_div.sv",
    "rtl/wfq_root.sv",
    "rtl/wfq_sorter.sv",
    "rtl/wfq_stage1_node.sv",
    "rtl/wfq_state_rf.sv",
    "rtl/wfq_tag_intake.sv",
    "rtl/wfq_write_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "alkaid_wfq_tb",
    "files": [
      "tb/wfq_tb_pkg.sv",
      "tb/alkaid_wfq_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=rate24 +seed=2",
      "+test=latency +seed=3",
      "+test=credits +seed=4",
      "+test=preconfig +seed=5",
      "+test=reset +seed=6",
      "+test=weights +seed=7",
      "+test=refill +seed=8",
      "+test=large +seed=9",
      "+test=random +seed=10",
      "+test=random +seed=40",
      "+test=errors +seed=12 +sram_flip_marked +rf_flip=498:copy_i:2,1020:copy_g:2,2040:copy_:2,4080:copy_:1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/wfq_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_grant_rate_peak",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
