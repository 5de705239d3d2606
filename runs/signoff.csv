name,figure,value
wetherby-func,bench_first_beat_latency_cycles,10
wetherby-func,bench_rx_beats_per_kcycle,1000
wetherby-func,bench_rx_beats_per_kcycle_fanout3,667
wetherby-func,bench_rx_beats_per_kcycle_fanout4,500
wetherby-func,cell_area_um2,14183.6
wetherby-func,core_area_um2,67590.6
wetherby-func,die_area_um2,69864.9
wetherby-func,excepted_endpoints,138
wetherby-func,exceptions,13
wetherby-func,hold_slack_ns,0.005301
wetherby-func,max_delays_ns,1
wetherby-func,period_ns,1
wetherby-func,power_mw,122.579
wetherby-func,setup_slack_ns,0.005378
wetherby-func,synth_cells,82412
wetherby-func,timed_endpoints,147407
wetherby-func,wire_length_um,1.13077e+06
