{
  "top": "cdec_viterbi",
  "files": [
    "rtl/cdec_clock_gate.sv",
    "rtl/cdec_mbist.sv",
    "rtl/cdec_depuncture.sv",
    "rtl/cdec_branch_metric.sv",
    "rtl/cdec_acs.sv",
    "rtl/cdec_acs_array.sv",
    "rtl/cdec_traceback.sv",
    "rtl/cdec_sram_traceback.sv",
    "rtl/cdec_viterbi.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "cdec_viterbi_tb",
    "files": [
      "tests/unit/cdec_viterbi_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/viterbi_cases.txt"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rates",
      "+test=lengths",
      "+test=noise",
      "+test=restart",
      "+test=bist",
      "+test=idle",
      "+test=saturate",
      "+test=reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cdec_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/cdec_viterbi/config.mk",
    "sdc": [
      "flow/cdec_viterbi/cdec_viterbi.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
