name,figure,value
pixel_aggregator,bench_line_rate_pct,100
pixel_aggregator,bench_lookup_cycles_bank0,5
pixel_aggregator,bench_lookup_cycles_bank1,5
pixel_aggregator,bench_lookup_cycles_bank2,5
pixel_aggregator,bench_lookup_cycles_bank3,5
pixel_aggregator,bench_lookup_shortest_bank0,5
pixel_aggregator,bench_lookup_shortest_bank1,5
pixel_aggregator,bench_lookup_shortest_bank2,5
pixel_aggregator,bench_lookup_shortest_bank3,5
pixel_aggregator,cell_area_um2,1.37885e+06
pixel_aggregator,core_area_um2,3.5e+06
pixel_aggregator,die_area_um2,6.6564e+06
pixel_aggregator,excepted_endpoints,9788
pixel_aggregator,exceptions,19
pixel_aggregator,hold_margin_ns,0.050628
pixel_aggregator,hold_slack_ns,0.050628
pixel_aggregator,lookup_cycles_spread,0
pixel_aggregator,lookup_cycles_worst,5
pixel_aggregator,max_delays_ns,37.5
pixel_aggregator,period_ns,7.5
pixel_aggregator,power_mw,50.6847
pixel_aggregator,setup_margin_ns,0.149006
pixel_aggregator,setup_slack_ns,0.149006
pixel_aggregator,synth_cells,62990
pixel_aggregator,timed_endpoints,51472
pixel_aggregator,wire_length_um,4.96411e+06
