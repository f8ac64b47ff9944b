name,figure,value
fhlt_core,bench_passthrough_cycles,2
fhlt_core,bench_signatures_per_frame,15
fhlt_core,bench_tx_latency_cycles,5
fhlt_core,bench_updates_lost,0
fhlt_core,cell_area_um2,193821
fhlt_core,core_area_um2,6.79311e+06
fhlt_core,die_area_um2,6.84018e+06
fhlt_core,excepted_endpoints,2952
fhlt_core,exceptions,7
fhlt_core,hold_slack_ns,0.087947
fhlt_core,max_delays_ns,16
fhlt_core,period_ns,8.138
fhlt_core,power_mw,181.054
fhlt_core,setup_slack_ns,0.357251
fhlt_core,synth_cells,6958
fhlt_core,timed_endpoints,13389
fhlt_core,wire_length_um,890997
fhlt_core_pair,bench_passthrough_cycles,2
fhlt_core_pair,bench_signatures_per_frame,15
fhlt_core_pair,bench_tx_latency_cycles,5
fhlt_core_pair,bench_updates_lost,0
fhlt_core_pair,cell_area_um2,193821
fhlt_core_pair,core_area_um2,6.79311e+06
fhlt_core_pair,die_area_um2,6.84018e+06
fhlt_core_pair,excepted_endpoints,2952
fhlt_core_pair,exceptions,7
fhlt_core_pair,hold_slack_ns,0.084538
fhlt_core_pair,max_delays_ns,16
fhlt_core_pair,period_ns,8.138
fhlt_core_pair,power_mw,181.537
fhlt_core_pair,setup_slack_ns,0.357251
fhlt_core_pair,synth_cells,6958
fhlt_core_pair,timed_endpoints,13389
fhlt_core_pair,wire_length_um,890997
fhlt_core_repair,bench_passthrough_cycles,2
fhlt_core_repair,bench_signatures_per_frame,15
fhlt_core_repair,bench_tx_latency_cycles,5
fhlt_core_repair,bench_updates_lost,0
fhlt_core_repair,cell_area_um2,194282
fhlt_core_repair,core_area_um2,6.79311e+06
fhlt_core_repair,die_area_um2,6.84018e+06
fhlt_core_repair,excepted_endpoints,2952
fhlt_core_repair,exceptions,7
fhlt_core_repair,hold_slack_ns,0.05153
fhlt_core_repair,max_delays_ns,16
fhlt_core_repair,period_ns,8.138
fhlt_core_repair,power_mw,181.689
fhlt_core_repair,setup_slack_ns,0.357899
fhlt_core_repair,synth_cells,6976
fhlt_core_repair,timed_endpoints,13389
fhlt_core_repair,wire_length_um,891454
fhlt_port,bench_passthrough_cycles,2
fhlt_port,bench_signatures_per_frame,15
fhlt_port,bench_tx_latency_cycles,5
fhlt_port,bench_updates_lost,0
fhlt_port,cell_area_um2,653707
fhlt_port,core_area_um2,1.41161e+06
fhlt_port,die_area_um2,1.43217e+06
fhlt_port,excepted_endpoints,0
fhlt_port,exceptions,2
fhlt_port,hold_slack_ns,0.02871
fhlt_port,period_ns,8.138
fhlt_port,power_mw,40.5714
fhlt_port,setup_slack_ns,0.385441
fhlt_port,synth_cells,22780
fhlt_port,timed_endpoints,32722
fhlt_port,wire_length_um,1.85821e+06
fhlt_port_pair,bench_passthrough_cycles,2
fhlt_port_pair,bench_signatures_per_frame,15
fhlt_port_pair,bench_tx_latency_cycles,5
fhlt_port_pair,bench_updates_lost,0
fhlt_port_pair,cell_area_um2,669797
fhlt_port_pair,core_area_um2,1.41161e+06
fhlt_port_pair,die_area_um2,1.43217e+06
fhlt_port_pair,excepted_endpoints,0
fhlt_port_pair,exceptions,2
fhlt_port_pair,hold_slack_ns,0.033437
fhlt_port_pair,period_ns,8.138
fhlt_port_pair,power_mw,40.6914
fhlt_port_pair,setup_slack_ns,0.28704
fhlt_port_pair,synth_cells,24657
fhlt_port_pair,timed_endpoints,33144
fhlt_port_pair,wire_length_um,2.00891e+06
fhlt_port_repair,bench_passthrough_cycles,2
fhlt_port_repair,bench_signatures_per_frame,15
fhlt_port_repair,bench_tx_latency_cycles,5
fhlt_port_repair,bench_updates_lost,0
fhlt_port_repair,cell_area_um2,671629
fhlt_port_repair,core_area_um2,1.41161e+06
fhlt_port_repair,die_area_um2,1.43217e+06
fhlt_port_repair,excepted_endpoints,0
fhlt_port_repair,exceptions,2
fhlt_port_repair,hold_slack_ns,0.032263
fhlt_port_repair,period_ns,8.138
fhlt_port_repair,power_mw,40.7412
fhlt_port_repair,setup_slack_ns,0.305363
fhlt_port_repair,synth_cells,24657
fhlt_port_repair,timed_endpoints,33144
fhlt_port_repair,wire_length_um,2.01212e+06
