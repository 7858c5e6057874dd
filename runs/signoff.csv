name,figure,value
cuprite_siso,aspect_ratio,1.4999
cuprite_siso,bench_cycles,21414
cuprite_siso,bench_engines,4
cuprite_siso,bench_iteration_cycles,1905
cuprite_siso,bench_min_port_event_gap_ns,9.01
cuprite_siso,bench_tc_after_last_ext,4
cuprite_siso,cell_area_um2,1.14692e+06
cuprite_siso,core_area_um2,5.93445e+06
cuprite_siso,die_area_um2,6.04274e+06
cuprite_siso,engine_iteration_cycles,7620
cuprite_siso,excepted_endpoints,414
cuprite_siso,exceptions,40
cuprite_siso,hold_slack_ns,0.138605
cuprite_siso,max_delays_ns,19.426
cuprite_siso,period_ns,9.009
cuprite_siso,power_mw,106.064
cuprite_siso,setup_slack_ns,0.509006
cuprite_siso,synth_cells,58609
cuprite_siso,timed_endpoints,55161
cuprite_siso,wire_length_um,5.25728e+06
