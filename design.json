{
  "top": "gemshorn_cdec",
  "files": [
    "rtl/cdec_sync.sv",
    "rtl/cdec_reset_sync.sv",
    "rtl/cdec_clock_gate.sv",
    "rtl/cdec_scan_tap.sv",
    "rtl/cdec_mbist.sv",
    "rtl/cdec_sram_traceback.sv",
    "rtl/cdec_sram_bank.sv",
    "rtl/cdec_permutation.sv",
    "rtl/cdec_depuncture.sv",
    "rtl/cdec_branch_metric.sv",
    "rtl/cdec_acs.sv",
    "rtl/cdec_acs_array.sv",
    "rtl/cdec_traceback.sv",
    "rtl/cdec_viterbi.sv",
    "rtl/cdec_bank_arbiter.sv",
    "rtl/cdec_level_reader.sv",
    "rtl/cdec_inverse_table.sv",
    "rtl/cdec_inverse_skips.sv",
    "rtl/cdec_inverse_lane.sv",
    "rtl/cdec_inverse_builder.sv",
    "rtl/cdec_inverse_block.sv",
    "rtl/cdec_demapper.sv",
    "rtl/cdec_cell_writer.sv",
    "rtl/cdec_frame_sequencer.sv",
    "rtl/cdec_output_packer.sv",
    "rtl/cdec_async_fifo.sv",
    "rtl/cdec_fifo_reset.sv",
    "rtl/cdec_reset_control.sv",
    "rtl/cdec_input_port.sv",
    "rtl/cdec_output_port.sv",
    "rtl/cdec_ring.sv",
    "rtl/cdec_registers.sv",
    "rtl/cdec_core.sv",
    "rtl/gemshorn_cdec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "if_clk",
      "period_ns": 20,
      "target_ns": 20
    },
    {
      "port": "ring_clk",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "gemshorn_cdec_tb",
    "files": [
      "tb/gemshorn_cdec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/workload.hex",
      "tests/cases/lowrate.hex",
      "tests/cases/uep.hex",
      "tests/cases/reset_chip.hex",
      "tests/cases/reset_core.hex",
      "tests/cases/reset_if.hex",
      "tests/cases/apply.hex",
      "tests/cases/mbist.hex",
      "tests/cases/ring.hex",
      "tests/cases/framing.hex",
      "tests/cases/test_mode.hex",
      "tests/cases/reset_decode.hex",
      "tests/cases/empty_level.hex",
      "tests/cases/frame_queue.hex",
      "tests/cases/busy_region.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=lowrate",
      "+test=uep",
      "+test=reset_chip",
      "+test=reset_core",
      "+test=reset_if,busy_region",
      "+test=apply",
      "+test=mbist",
      "+test=ring",
      "+test=framing,frame_queue",
      "+test=test_mode",
      "+test=reset_decode,empty_level"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cdec_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "cdec_viterbi"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/gemshorn_cdec/config.mk",
    "sdc": [
      "flow/gemshorn_cdec/gemshorn_cdec.sdc"
    ]
  },
  "goal": {
    "figure": "bench_millicycles_per_step",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
