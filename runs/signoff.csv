name,figure,value
muskie_ote,bench_bank_rmw_rate_pct,100
muskie_ote,bench_cmd_latency_cycles,10
muskie_ote,bench_host_cmd_rate_pct,100
muskie_ote,bench_port_beat_rate_pct,100
muskie_ote,cell_area_um2,33297.8
muskie_ote,core_area_um2,95612.1
muskie_ote,die_area_um2,98464.2
muskie_ote,excepted_endpoints,8
muskie_ote,exceptions,6
muskie_ote,hold_slack_ns,-0.002132
muskie_ote,max_delays_ns,1.1105
muskie_ote,period_ns,1.111
muskie_ote,power_mw,148.205
muskie_ote,setup_slack_ns,-0.13783
muskie_ote,synth_cells,162928
muskie_ote,timed_endpoints,193860
muskie_ote,wire_length_um,2.56024e+06
