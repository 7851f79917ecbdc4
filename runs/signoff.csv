name,figure,value
kilsyth,bench_bist_cycles,17930
kilsyth,bench_lookup_cycles,263
kilsyth,bench_lookups_per_second,508388
kilsyth,bench_write_cycles,520
kilsyth,cell_area_um2,842261
kilsyth,core_area_um2,3.18323e+06
kilsyth,die_area_um2,6.07524e+06
kilsyth,excepted_endpoints,10971
kilsyth,exceptions,41
kilsyth,hold_slack_ns,0.058758
kilsyth,max_delays_ns,52.5
kilsyth,period_ns,7.5
kilsyth,power_mw,110.481
kilsyth,setup_slack_ns,0.147923
kilsyth,synth_cells,35824
kilsyth,timed_endpoints,69719
kilsyth,wire_length_um,4.39461e+06
kilsyth_150,bench_bist_cycles,17933
kilsyth_150,bench_lookup_cycles,263
kilsyth_150,bench_lookups_per_second,571755
kilsyth_150,bench_write_cycles,520
kilsyth_150,cell_area_um2,841771
kilsyth_150,core_area_um2,3.18323e+06
kilsyth_150,die_area_um2,6.07524e+06
kilsyth_150,excepted_endpoints,10974
kilsyth_150,exceptions,41
kilsyth_150,hold_slack_ns,0.059223
kilsyth_150,max_delays_ns,50
kilsyth_150,period_ns,6.667
kilsyth_150,power_mw,122.843
kilsyth_150,setup_slack_ns,0.198819
kilsyth_150,synth_cells,35925
kilsyth_150,timed_endpoints,69725
kilsyth_150,wire_length_um,4.46099e+06
kilsyth_eco1,bench_bist_cycles,17930
kilsyth_eco1,bench_lookup_cycles,263
kilsyth_eco1,bench_lookups_per_second,508388
kilsyth_eco1,bench_write_cycles,520
kilsyth_eco1,cell_area_um2,842261
kilsyth_eco1,core_area_um2,3.18323e+06
kilsyth_eco1,die_area_um2,6.07524e+06
kilsyth_eco1,excepted_endpoints,10977
kilsyth_eco1,exceptions,41
kilsyth_eco1,hold_slack_ns,0.058758
kilsyth_eco1,max_delays_ns,52.5
kilsyth_eco1,period_ns,7.5
kilsyth_eco1,power_mw,110.161
kilsyth_eco1,setup_slack_ns,0.147934
kilsyth_eco1,synth_cells,34903
kilsyth_eco1,timed_endpoints,69725
kilsyth_eco1,wire_length_um,4.39997e+06
