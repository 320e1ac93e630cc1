{
  "top": "inula_pma",
  "files": [
    "build/test_enable/src/rtl/pma_clock_gate.sv",
    "build/test_enable/src/rtl/pma_sine_rom.sv",
    "build/test_enable/src/rtl/pma_comb.sv",
    "build/test_enable/src/rtl/pma_tile_loop.sv",
    "build/test_enable/src/rtl/pma_lane.sv",
    "build/test_enable/src/rtl/pma_tile.sv",
    "build/test_enable/src/rtl/pma_sync2.sv",
    "build/test_enable/src/rtl/pma_reset_sync.sv",
    "build/test_enable/src/rtl/pma_sram_state.sv",
    "build/test_enable/src/rtl/pma_sram_trace.sv",
    "build/test_enable/src/rtl/pma_feeder.sv",
    "build/test_enable/src/rtl/pma_broadcast.sv",
    "build/test_enable/src/rtl/pma_collector.sv",
    "build/test_enable/src/rtl/pma_frame_settings.sv",
    "build/test_enable/src/rtl/pma_cordic.sv",
    "build/test_enable/src/rtl/pma_state_store.sv",
    "build/test_enable/src/rtl/pma_actuator.sv",
    "build/test_enable/src/rtl/pma_trace.sv",
    "build/test_enable/src/rtl/pma_config_word.sv",
    "build/test_enable/src/rtl/pma_config.sv",
    "build/test_enable/src/rtl/pma_bridge.sv",
    "build/test_enable/src/rtl/pma_ahb_slave.sv",
    "build/test_enable/src/rtl/inula_pma.sv"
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
      "build/test_enable/src/tb/inula_pma_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=identical,master",
      "+test=hold",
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
