name,figure,value
kwb_part,bench_cycles,3726
kwb_part,bench_ingress_lines_per_cycle,2
kwb_part,bench_partition_lines_per_cycle,1
kwb_part,bench_read_commands_per_cycle,2
kwb_part,bench_verdict_latency_cycles,6
kwb_part,cell_area_um2,5444.23
kwb_part,core_area_um2,10840.4
kwb_part,die_area_um2,11309.9
kwb_part,excepted_endpoints,0
kwb_part,exceptions,3
kwb_part,hold_slack_ns,0.002913
kwb_part,period_ns,0.941
kwb_part,power_mw,47.712
kwb_part,setup_slack_ns,0.006293
kwb_part,synth_cells,31640
kwb_part,timed_endpoints,37441
kwb_part,wire_length_um,284384
kwb_top,bench_cycles,3726
kwb_top,bench_ingress_lines_per_cycle,2
kwb_top,bench_partition_lines_per_cycle,1
kwb_top,bench_read_commands_per_cycle,2
kwb_top,bench_verdict_latency_cycles,6
kwb_top,cell_area_um2,7851.65
kwb_top,core_area_um2,86573.2
kwb_top,die_area_um2,88000
kwb_top,excepted_endpoints,78
kwb_top,exceptions,5
kwb_top,hold_slack_ns,0.008099
kwb_top,multicycles,3
kwb_top,period_ns,0.941
kwb_top,power_mw,290.23
kwb_top,setup_slack_ns,0.005482
kwb_top,synth_cells,37802
kwb_top,timed_endpoints,57992
kwb_top,wire_length_um,656347
