{
  "top": "pma_tile",
  "files": [
    "build/test_enable/src/rtl/pma_clock_gate.sv",
    "build/test_enable/src/rtl/pma_sine_rom.sv",
    "build/test_enable/src/rtl/pma_comb.sv",
    "build/test_enable/src/rtl/pma_tile_loop.sv",
    "build/test_enable/src/rtl/pma_lane.sv",
    "build/test_enable/src/rtl/pma_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.52,
      "target_ns": 7.52
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "inula_pma_tb",
    "files": [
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
      "build/test_enable/src/rtl/inula_pma.sv",
      "build/test_enable/src/tb/inula_pma_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=workload",
      "+test=identical,master",
      "+test=hold",
      "+test=gaps",
      "+test=settings",
      "+test=step",
      "+test=halfturn",
      "+test=saturation",
      "+test=ahb",
      "+test=resets +verilator+rand+reset+2",
      "+test=restart",
      "+test=edge,beyond"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pma_model.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": null,
  "goal": {
    "figure": "bench_frame_updates",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
