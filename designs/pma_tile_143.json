{
  "top": "pma_tile",
  "files": [
    "rtl/pma_clock_gate.sv",
    "rtl/pma_sine_rom.sv",
    "rtl/pma_comb.sv",
    "rtl/pma_tile_loop.sv",
    "rtl/pma_lane.sv",
    "rtl/pma_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.0,
      "target_ns": 7.0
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
      "rtl/inula_pma.sv",
      "tb/inula_pma_tb.sv"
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
