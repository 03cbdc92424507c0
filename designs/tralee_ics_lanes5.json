{
  "top": "tralee_ics",
  "files": [
    "rtl/normalization_pkg.sv",
    "rtl/schedule_pkg.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_buffer.sv",
    "rtl/clock_gate.sv",
    "rtl/core_clocks.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_bit.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_256x48.sv",
    "rtl/sram_256x32.sv",
    "rtl/mute_control.sv",
    "rtl/ring_node.sv",
    "rtl/ring_core_end.sv",
    "rtl/register_ring.sv",
    "rtl/power_smoother.sv",
    "rtl/step_reciprocal.sv",
    "rtl/gain_unit.sv",
    "rtl/bank_port.sv",
    "rtl/history_port.sv",
    "rtl/settings_tracker.sv",
    "rtl/input_stage.sv",
    "rtl/error_stage.sv",
    "rtl/bin_sequencer.sv",
    "rtl/lane.sv",
    "rtl/normalization_unit.sv",
    "rtl/output_stage.sv",
    "rtl/tralee_ics.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.68,
      "target_ns": 8.68
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tralee_ics_tb",
    "files": [
      "tb/tralee_ics_model_pkg.sv",
      "tb/tralee_ics_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/open_loop_tx.hex",
      "tests/cases/open_loop_err.hex",
      "tests/cases/open_loop_est.hex",
      "tests/cases/open_loop.txt"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=saturated,hold_counters +seed=2 +seed2=18",
      "+test=backpressure +seed=3",
      "+test=deadline,hold_antennas +seed=4 +seed2=12",
      "+test=framing,tag_alias +seed=5 +seed2=19",
      "+test=core_reset,hold_core_reset +seed=6 +seed2=15",
      "+test=ring_reset,hold_ring_reset +seed=7 +seed2=16",
      "+test=mute,core_reset_read +seed=8 +seed2=20",
      "+test=ring,hold_register +seed=9 +seed2=17",
      "+test=fullscale,hold_adapt +seed=10 +seed2=14",
      "+test=vectors,hold_clear",
      "+test=ring,hold_change +seed=11 +ring_phase_ns=37 +seed2=13"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tralee_ics_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/tralee_ics_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": {
    "TRALEE_LANES": "5"
  }
}
