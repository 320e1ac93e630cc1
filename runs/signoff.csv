name,figure,value
inula_pma,bench_frame_updates,16
inula_pma,bench_loop_latency_cycles,21
inula_pma,bench_power_from_ns,37385
inula_pma,bench_power_to_ns,86438
inula_pma,bench_workload_from_ns,0
inula_pma,bench_workload_to_ns,278556
inula_pma,cell_area_um2,491176
inula_pma,core_area_um2,4.78224e+06
inula_pma,die_area_um2,5.06349e+06
inula_pma,excepted_endpoints,10540
inula_pma,exceptions,10
inula_pma,hold_slack_ns,0.080698
inula_pma,max_delays_ns,7.52
inula_pma,period_ns,7.52
inula_pma,power_mw,182.04
inula_pma,setup_slack_ns,0.255143
inula_pma,synth_cells,17212
inula_pma,timed_endpoints,27945
inula_pma,wire_length_um,2.49118e+06
pma_tile,bench_frame_updates,16
pma_tile,bench_loop_latency_cycles,21
pma_tile,bench_power_from_ns,37385
pma_tile,bench_power_to_ns,86438
pma_tile,bench_workload_from_ns,0
pma_tile,bench_workload_to_ns,278556
pma_tile,cell_area_um2,443470
pma_tile,core_area_um2,719301
pma_tile,die_area_um2,734418
pma_tile,excepted_endpoints,0
pma_tile,exceptions,4
pma_tile,hold_slack_ns,0.05121
pma_tile,period_ns,7.52
pma_tile,power_mw,34.4435
pma_tile,setup_slack_ns,0.534548
pma_tile,synth_cells,21073
pma_tile,timed_endpoints,23902
pma_tile,wire_length_um,886308
