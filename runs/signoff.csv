name,figure,value
pma_tile,bench_frame_updates,16
pma_tile,bench_loop_latency_cycles,21
pma_tile,cell_area_um2,431608
pma_tile,core_area_um2,697586
pma_tile,die_area_um2,712413
pma_tile,excepted_endpoints,0
pma_tile,exceptions,4
pma_tile,hold_slack_ns,0.044006
pma_tile,period_ns,7.52
pma_tile,power_mw,23.0595
pma_tile,setup_slack_ns,0.653069
pma_tile,synth_cells,20624
pma_tile,timed_endpoints,23070
pma_tile,wire_length_um,865956
