name,figure,value
vlu-base,bench_back_to_back_rate_pct,100
vlu-base,bench_fill_to_write_cycles,8
vlu-base,bench_line_rate_nf1_pct,100
vlu-base,bench_line_rate_nf2_pct,100.4
vlu-base,bench_line_rate_nf3_pct,101.7
vlu-base,bench_line_rate_nf4_pct,100.8
vlu-base,bench_line_rate_nf5_pct,100
vlu-base,bench_line_rate_nf6_pct,101.2
vlu-base,bench_line_rate_nf7_pct,103.4
vlu-base,bench_line_rate_nf8_pct,103.4
vlu-base,bench_line_rate_pct,99.8
vlu-base,cell_area_um2,11824.4
vlu-base,core_area_um2,29275.7
vlu-base,die_area_um2,30815.8
vlu-base,excepted_endpoints,316
vlu-base,exceptions,8
vlu-base,hold_slack_ns,0.00708
vlu-base,max_delays_ns,1
vlu-base,period_ns,1.219
vlu-base,power_mw,114.631
vlu-base,setup_slack_ns,0.024844
vlu-base,synth_cells,74691
vlu-base,timed_endpoints,62132
vlu-base,wire_length_um,705259
vlu-eco850,bench_back_to_back_rate_pct,100
vlu-eco850,bench_fill_to_write_cycles,8
vlu-eco850,bench_line_rate_nf1_pct,100
vlu-eco850,bench_line_rate_nf2_pct,100.4
vlu-eco850,bench_line_rate_nf3_pct,101.7
vlu-eco850,bench_line_rate_nf4_pct,100.8
vlu-eco850,bench_line_rate_nf5_pct,100
vlu-eco850,bench_line_rate_nf6_pct,101.2
vlu-eco850,bench_line_rate_nf7_pct,103.4
vlu-eco850,bench_line_rate_nf8_pct,103.4
vlu-eco850,bench_line_rate_pct,99.8
vlu-eco850,cell_area_um2,11824.4
vlu-eco850,core_area_um2,29275.7
vlu-eco850,die_area_um2,30815.8
vlu-eco850,excepted_endpoints,316
vlu-eco850,exceptions,8
vlu-eco850,hold_slack_ns,0.00708
vlu-eco850,max_delays_ns,1
vlu-eco850,period_ns,1.176
vlu-eco850,power_mw,117.842
vlu-eco850,setup_slack_ns,0.006945
vlu-eco850,synth_cells,74691
vlu-eco850,timed_endpoints,62132
vlu-eco850,wire_length_um,705259
