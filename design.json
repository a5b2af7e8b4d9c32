{
  "top": "unadilla_me",
  "files": [
    "rtl/unadilla_me.sv",
    "rtl/me_reset_sync.sv",
    "rtl/me_sync.sv",
    "rtl/me_apb_regs.sv",
    "rtl/me_config_cdc.sv",
    "rtl/me_status_cdc.sv",
    "rtl/me_event_cdc.sv",
    "rtl/me_sequencer.sv",
    "rtl/me_clock_gate.sv",
    "rtl/me_port_in.sv",
    "rtl/me_port_out.sv",
    "rtl/me_clamp.sv",
    "rtl/me_ownership.sv",
    "rtl/me_edge_stage.sv",
    "rtl/me_core.sv",
    "rtl/me_intake.sv",
    "rtl/me_admission.sv",
    "rtl/me_ref_encoder.sv",
    "rtl/me_tile_encoder.sv",
    "rtl/me_ltp.sv",
    "rtl/me_ltp_level.sv",
    "rtl/me_write_queue.sv",
    "rtl/me_search.sv",
    "rtl/me_scheduler.sv",
    "rtl/me_window.sv",
    "rtl/me_lane_row.sv",
    "rtl/me_lane.sv",
    "rtl/me_select.sv",
    "rtl/me_candidates.sv",
    "rtl/me_vector_field.sv",
    "rtl/me_output.sv",
    "rtl/me_flash.sv",
    "rtl/me_bist.sv",
    "rtl/me_sram_2p_512x32.sv",
    "rtl/me_sram_2p_256x32.sv",
    "rtl/me_sram_1p_512x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "unadilla_me_tb",
    "files": [
      "tb/load_switch.sv",
      "tb/unadilla_me_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_clk",
      "+test=reset_apb",
      "+test=backpressure",
      "+test=geometry_small",
      "+test=geometry_wide",
      "+test=geometry_tall",
      "+test=flash",
      "+test=power",
      "+test=bist",
      "+test=candidates_far",
      "+test=edges"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/unadilla_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "me_core"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/unadilla_me.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
