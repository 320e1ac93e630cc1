name,figure,value
inula_pma,bench_frame_updates,16
inula_pma,bench_loop_latency_cycles,21
inula_pma,bench_power_from_ns,37385
inula_pma,bench_power_to_ns,86438
inula_pma,bench_workload_from_ns,0
inula_pma,bench_workload_to_ns,278556
inula_pma,cell_area_um2,563567
inula_pma,core_area_um2,4.80485e+06
inula_pma,die_area_um2,5.08656e+06
inula_pma,excepted_endpoints,10646
inula_pma,exceptions,10
inula_pma,hold_slack_ns,0.085304
inula_pma,max_delays_ns,7.52
inula_pma,period_ns,7.52
inula_pma,power_mw,163.368
inula_pma,setup_slack_ns,0.659537
inula_pma,synth_cells,17864
inula_pma,timed_endpoints,28303
inula_pma,wire_length_um,2.94083e+06
inula_pma_143,bench_frame_updates,16
inula_pma_143,bench_loop_latency_cycles,21
inula_pma_143,bench_power_from_ns,35374
inula_pma_143,bench_power_to_ns,81035
inula_pma_143,bench_workload_from_ns,0
inula_pma_143,bench_workload_to_ns,267376
inula_pma_143,cell_area_um2,563567
inula_pma_143,core_area_um2,4.80485e+06
inula_pma_143,die_area_um2,5.08656e+06
inula_pma_143,excepted_endpoints,10646
inula_pma_143,exceptions,10
inula_pma_143,hold_slack_ns,0.085304
inula_pma_143,max_delays_ns,7
inula_pma_143,period_ns,7
inula_pma_143,power_mw,175.482
inula_pma_143,setup_slack_ns,0.139537
inula_pma_143,synth_cells,17864
inula_pma_143,timed_endpoints,28303
inula_pma_143,wire_length_um,2.94083e+06
inula_pma_command_limit,bench_frame_updates,16
inula_pma_command_limit,bench_loop_latency_cycles,21
inula_pma_command_limit,bench_power_from_ns,37385
inula_pma_command_limit,bench_power_to_ns,86438
inula_pma_command_limit,bench_workload_from_ns,0
inula_pma_command_limit,bench_workload_to_ns,278556
inula_pma_command_limit,cell_area_um2,524008
inula_pma_command_limit,core_area_um2,4.80485e+06
inula_pma_command_limit,die_area_um2,5.08656e+06
inula_pma_command_limit,excepted_endpoints,10706
inula_pma_command_limit,exceptions,10
inula_pma_command_limit,hold_slack_ns,0.022312
inula_pma_command_limit,max_delays_ns,7.52
inula_pma_command_limit,period_ns,7.52
inula_pma_command_limit,power_mw,160.359
inula_pma_command_limit,setup_slack_ns,0.237248
inula_pma_command_limit,synth_cells,17732
inula_pma_command_limit,timed_endpoints,28283
inula_pma_command_limit,wire_length_um,2.75463e+06
inula_pma_compact,bench_frame_updates,16
inula_pma_compact,bench_loop_latency_cycles,21
inula_pma_compact,bench_power_from_ns,37385
inula_pma_compact,bench_power_to_ns,86438
inula_pma_compact,bench_workload_from_ns,0
inula_pma_compact,bench_workload_to_ns,278556
inula_pma_compact,cell_area_um2,548023
inula_pma_compact,core_area_um2,4.3036e+06
inula_pma_compact,die_area_um2,4.57065e+06
inula_pma_compact,excepted_endpoints,10646
inula_pma_compact,exceptions,10
inula_pma_compact,hold_slack_ns,0.09223
inula_pma_compact,max_delays_ns,7.52
inula_pma_compact,period_ns,7.52
inula_pma_compact,power_mw,157.104
inula_pma_compact,setup_slack_ns,0.234537
inula_pma_compact,synth_cells,17662
inula_pma_compact,timed_endpoints,28303
inula_pma_compact,wire_length_um,2.75797e+06
inula_pma_test_enable,bench_frame_updates,16
inula_pma_test_enable,bench_loop_latency_cycles,21
inula_pma_test_enable,bench_power_from_ns,37385
inula_pma_test_enable,bench_power_to_ns,86438
inula_pma_test_enable,bench_workload_from_ns,0
inula_pma_test_enable,bench_workload_to_ns,278556
inula_pma_test_enable,cell_area_um2,548450
inula_pma_test_enable,core_area_um2,4.80485e+06
inula_pma_test_enable,die_area_um2,5.08656e+06
inula_pma_test_enable,excepted_endpoints,10706
inula_pma_test_enable,exceptions,10
inula_pma_test_enable,hold_slack_ns,0.07505
inula_pma_test_enable,max_delays_ns,7.52
inula_pma_test_enable,period_ns,7.52
inula_pma_test_enable,power_mw,163.634
inula_pma_test_enable,setup_slack_ns,0.258266
inula_pma_test_enable,synth_cells,17656
inula_pma_test_enable,timed_endpoints,28355
inula_pma_test_enable,wire_length_um,2.85385e+06
pma_tile,bench_frame_updates,16
pma_tile,bench_loop_latency_cycles,21
pma_tile,bench_power_from_ns,37385
pma_tile,bench_power_to_ns,86438
pma_tile,bench_workload_from_ns,0
pma_tile,bench_workload_to_ns,278556
pma_tile,cell_area_um2,458414
pma_tile,core_area_um2,724729
pma_tile,die_area_um2,739920
pma_tile,excepted_endpoints,0
pma_tile,exceptions,4
pma_tile,hold_slack_ns,0.042135
pma_tile,period_ns,7.52
pma_tile,power_mw,30.0339
pma_tile,setup_slack_ns,0.889827
pma_tile,synth_cells,21692
pma_tile,timed_endpoints,23980
pma_tile,wire_length_um,937096
pma_tile_143,bench_frame_updates,16
pma_tile_143,bench_loop_latency_cycles,21
pma_tile_143,bench_power_from_ns,35374
pma_tile_143,bench_power_to_ns,81035
pma_tile_143,bench_workload_from_ns,0
pma_tile_143,bench_workload_to_ns,267376
pma_tile_143,cell_area_um2,458414
pma_tile_143,core_area_um2,724729
pma_tile_143,die_area_um2,739920
pma_tile_143,excepted_endpoints,0
pma_tile_143,exceptions,4
pma_tile_143,hold_slack_ns,0.042135
pma_tile_143,period_ns,7
pma_tile_143,power_mw,32.2646
pma_tile_143,setup_slack_ns,0.369827
pma_tile_143,synth_cells,21692
pma_tile_143,timed_endpoints,23980
pma_tile_143,wire_length_um,937096
pma_tile_compact,bench_frame_updates,16
pma_tile_compact,bench_loop_latency_cycles,21
pma_tile_compact,bench_power_from_ns,37385
pma_tile_compact,bench_power_to_ns,86438
pma_tile_compact,bench_workload_from_ns,0
pma_tile_compact,bench_workload_to_ns,278556
pma_tile_compact,cell_area_um2,448012
pma_tile_compact,core_area_um2,650464
pma_tile_compact,die_area_um2,664860
pma_tile_compact,excepted_endpoints,0
pma_tile_compact,exceptions,4
pma_tile_compact,hold_slack_ns,0.056222
pma_tile_compact,period_ns,7.52
pma_tile_compact,power_mw,28.353
pma_tile_compact,setup_slack_ns,0.337384
pma_tile_compact,synth_cells,21285
pma_tile_compact,timed_endpoints,23980
pma_tile_compact,wire_length_um,900718
pma_tile_test_enable,bench_frame_updates,16
pma_tile_test_enable,bench_loop_latency_cycles,21
pma_tile_test_enable,bench_power_from_ns,37385
pma_tile_test_enable,bench_power_to_ns,86438
pma_tile_test_enable,bench_workload_from_ns,0
pma_tile_test_enable,bench_workload_to_ns,278556
pma_tile_test_enable,cell_area_um2,455757
pma_tile_test_enable,core_area_um2,724729
pma_tile_test_enable,die_area_um2,739920
pma_tile_test_enable,excepted_endpoints,0
pma_tile_test_enable,exceptions,4
pma_tile_test_enable,hold_slack_ns,0.073821
pma_tile_test_enable,period_ns,7.52
pma_tile_test_enable,power_mw,29.9409
pma_tile_test_enable,setup_slack_ns,0.524818
pma_tile_test_enable,synth_cells,21284
pma_tile_test_enable,timed_endpoints,23980
pma_tile_test_enable,wire_length_um,931984
