name,figure,value
ddm,bench_gate_cycles,127.42
ddm,bench_latency_cycles,145
ddm,bench_targets_per_gate,8
ddm,cell_area_um2,2.12218e+06
ddm,core_area_um2,5.44499e+06
ddm,die_area_um2,5.63297e+06
ddm,excepted_endpoints,588
ddm,exceptions,14
ddm,hold_slack_ns,0.029831
ddm,max_delays_ns,8.68
ddm,period_ns,8.68
ddm,power_mw,165.804
ddm,setup_slack_ns,0.081738
ddm,synth_cells,94722
ddm,timed_endpoints,94064
ddm,wire_length_um,1.09836e+07
