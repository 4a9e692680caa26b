name,figure,value
ddm,bench_gate_cycles,127.42
ddm,bench_latency_cycles,145
ddm,bench_targets_per_gate,8
ddm,cell_area_um2,1.96113e+06
ddm,core_area_um2,5.44499e+06
ddm,die_area_um2,5.63297e+06
ddm,excepted_endpoints,302
ddm,exceptions,8
ddm,hold_slack_ns,-1.2588
ddm,max_delays_ns,8.68
ddm,period_ns,8.68
ddm,power_mw,143.725
ddm,setup_slack_ns,-2.22527
ddm,synth_cells,93823
ddm,timed_endpoints,61440
ddm,wire_length_um,1.05509e+07
