{
  "top": "inula_pma",
  "files": [
    "rtl/pma_clock_gate.sv",
    "rtl/pma_sine_rom.sv",
    "rtl/pma_comb.sv",
    "rtl/pma_tile_loop.sv",
    "rtl/pma_lane.sv",
    "rtl/pma_tile.sv",
    "rtl/pma_sync2.sv",
    "rtl/pma_reset_sync.sv",
    "rtl/pma_sram_state.sv",
    "rtl/pma_sram_trace.sv",
    "rtl/pma_feeder.sv",
    "rtl/pma_broadcast.sv",
    "rtl/pma_collector.sv",
    "rtl/pma_frame_settings.sv",
    "rtl/pma_cordic.sv",
    "rtl/pma_state_store.sv",
    "rtl/pma_actuator.sv",
    "rtl/pma_trace.sv",
    "rtl/pma_config_word.sv",
    "rtl/pma_config.sv",
    "rtl/pma_bridge.sv",
    "rtl/pma_ahb_slave.sv",
    "rtl/inula_pma.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.52,
      "target_ns": 7.52
    },
    {
      "port": "hclk",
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
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "inula_pma_tb",
    "files": [
      "tb/inula_pma_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=identical,master,refreeze +seed=2113163075",
      "+test=hold,late_reset +seed=2915453369",
      "+test=gaps",
      "+test=settings",
      "+test=step,command_limit/writes +seed=3343129103",
      "+test=halfturn,command_limit/closed +seed=3840769467",
      "+test=saturation,command_limit/resets +seed=4121092745",
      "+test=ahb",
      "+test=resets +verilator+rand+reset+2",
      "+test=restart,command_limit/recovery +seed=4271641069",
      "+test=edge,beyond"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pma_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "pma_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": null,
  "goal": {
    "figure": "bench_loop_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
