name,figure,value
fhlt_port,bench_passthrough_cycles,2
fhlt_port,bench_signatures_per_frame,15
fhlt_port,bench_tx_latency_cycles,5
fhlt_port,bench_updates_lost,0
fhlt_port,cell_area_um2,660394
fhlt_port,core_area_um2,1.41161e+06
fhlt_port,die_area_um2,1.43217e+06
fhlt_port,excepted_endpoints,0
fhlt_port,exceptions,2
fhlt_port,hold_slack_ns,0.029869
fhlt_port,period_ns,8.138
fhlt_port,power_mw,44.7503
fhlt_port,setup_slack_ns,0.275216
fhlt_port,synth_cells,22780
fhlt_port,timed_endpoints,32722
fhlt_port,wire_length_um,1.85126e+06
