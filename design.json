{
  "top": "otfs_demod",
  "files": [
    "rtl/bank_switch.sv",
    "rtl/clock_gate.sv",
    "rtl/crc32_word.sv",
    "rtl/detect_engine.sv",
    "rtl/detect_sequencer.sv",
    "rtl/doppler_transform.sv",
    "rtl/edge_coefficient.sv",
    "rtl/exp_table.sv",
    "rtl/frame_buffer_mux.sv",
    "rtl/frame_writer.sv",
    "rtl/llr_output.sv",
    "rtl/llr_table.sv",
    "rtl/obs_lane.sv",
    "rtl/otfs_demod.sv",
    "rtl/path_table.sv",
    "rtl/phase_table.sv",
    "rtl/recip_table.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_node.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_64x64.sv",
    "rtl/sync_cell.sv",
    "rtl/var_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 9.09,
      "target_ns": 9.09
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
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
    "top": "otfs_demod_tb",
    "files": [
      "tb/otfs_demod_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 6,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=path_lists",
      "+test=doppler_config",
      "+test=ring",
      "+test=reset_alone",
      "+test=reset_random +seed=1",
      "+test=reset_random +seed=2",
      "+test=sweep_core",
      "+test=sweep_ring",
      "+test=config_race"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/otfs_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/otfs_demod_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
