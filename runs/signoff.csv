name,figure,value
kwb_part,bench_cycles,3732
kwb_part,bench_ingress_lines_per_cycle,2
kwb_part,bench_partition_lines_per_cycle,1
kwb_part,bench_read_commands_per_cycle,2
kwb_part,bench_verdict_latency_cycles,6
kwb_part,cell_area_um2,5516.77
kwb_part,core_area_um2,10840.4
kwb_part,die_area_um2,11309.9
kwb_part,excepted_endpoints,0
kwb_part,exceptions,3
kwb_part,hold_slack_ns,0.008484
kwb_part,period_ns,0.941
kwb_part,power_mw,47.6993
kwb_part,setup_slack_ns,0.005185
kwb_part,synth_cells,29409
kwb_part,timed_endpoints,37076
kwb_part,wire_length_um,284265
