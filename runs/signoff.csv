name,figure,value
inula_pma,bench_frame_updates,16
inula_pma,bench_loop_latency_cycles,21
inula_pma,cell_area_um2,472914
inula_pma,core_area_um2,4.64657e+06
inula_pma,die_area_um2,5.02728e+06
inula_pma,excepted_endpoints,10154
inula_pma,exceptions,10
inula_pma,hold_slack_ns,0.05914
inula_pma,max_delays_ns,7.52
inula_pma,period_ns,7.52
inula_pma,power_mw,119.832
inula_pma,setup_slack_ns,0.545523
inula_pma,synth_cells,16037
inula_pma,timed_endpoints,26769
inula_pma,wire_length_um,2.36653e+06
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
