name,figure,value
geneva_evm,bench_frame_cycles,14528
geneva_evm,bench_frame_end_ns,128962
geneva_evm,bench_frame_idle_cycles,0
geneva_evm,bench_frame_skip_signal,1
geneva_evm,bench_frame_start_ns,2626.2
geneva_evm,bench_frame_symbols,64
geneva_evm,bench_result_latency,10
geneva_evm,bench_results_checked,3328
geneva_evm,cell_area_um2,1.24047e+06
geneva_evm,core_area_um2,3.43575e+06
geneva_evm,die_area_um2,3.51822e+06
geneva_evm,excepted_endpoints,32428
geneva_evm,exceptions,6
geneva_evm,hold_slack_ns,0.041581
geneva_evm,period_ns,8.696
geneva_evm,power_mw,83.6804
geneva_evm,setup_slack_ns,0.643462
geneva_evm,synth_cells,63251
geneva_evm,timed_endpoints,50198
geneva_evm,wire_length_um,3.45595e+06
