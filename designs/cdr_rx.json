{
  "top": "cdr_rx",
  "files": [
    "rtl/cdr_sync.sv",
    "rtl/cdr_reset_sync.sv",
    "rtl/cdr_clock_gate.sv",
    "rtl/cdr_gated_register.sv",
    "rtl/cdr_ring_node.sv",
    "rtl/cdr_loop_gain_pkg.sv",
    "rtl/cdr_transition_vote.sv",
    "rtl/cdr_loop_filter.sv",
    "rtl/cdr_pick_shifter.sv",
    "rtl/cdr_gearbox.sv",
    "rtl/cdr_comma_align.sv",
    "rtl/cdr_decode_8b10b.sv",
    "rtl/cdr_marker_track.sv",
    "rtl/cdr_elastic_buffer.sv",
    "rtl/cdr_lane_ring.sv",
    "rtl/cdr_lane.sv",
    "rtl/cdr_deskew_ram.sv",
    "rtl/cdr_deskew_lane.sv",
    "rtl/cdr_align_ctrl.sv",
    "rtl/cdr_lane_order.sv",
    "rtl/cdr_ring_root.sv",
    "rtl/cdr_sample_hold.sv",
    "rtl/cdr_rx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.5,
      "target_ns": 6.667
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
    "top": "cdr_rx_tb",
    "files": [
      "tb/cdr_tb_pkg.sv",
      "tb/cdr_tb_line.sv",
      "tb/cdr_tb_scoreboard.sv",
      "tb/cdr_rx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=skew_max,loss_lagging,seq_lag464",
      "+test=rate_slow,thresholds_lagging,seq_lead464",
      "+test=registers,loss_short",
      "+test=reset_core,idle_clear_same_cycle,idle_clear_return,idle_exact",
      "+test=reset_ring,idle_ring_reset,idle_frozen,idle_core_reset",
      "+test=reset_both,seq_row25",
      "+test=skip_diff,comma_offsets",
      "+test=corrupt,loss_slow",
      "+test=lane_loss,loss_acquire",
      "+test=lane_map,loss_spread",
      "+test=drops,loss_fast"
    ],
    "defines": [
      "FUNCTIONAL"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/run_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "cdr_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/cdr_rx/config.tcl",
    "sdc": [
      "constraints/cdr_rx_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
