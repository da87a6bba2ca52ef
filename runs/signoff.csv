name,figure,value
og2deq,bench_cycles,15553
og2deq,bench_idle_from_ns,393
og2deq,bench_idle_to_ns,39755
og2deq,bench_steady_from_ns,8615
og2deq,bench_steady_to_ns,107684
og2deq,bench_symbols_per_kcycle,1000
og2deq,cell_area_um2,1.515e+06
og2deq,core_area_um2,4.41904e+06
og2deq,die_area_um2,4.51173e+06
og2deq,excepted_endpoints,26765
og2deq,exceptions,14
og2deq,hold_slack_ns,0.041477
og2deq,max_delays_ns,67.407
og2deq,period_ns,7.407
og2deq,power_mw,176.074
og2deq,setup_slack_ns,1.38293
og2deq,synth_cells,69373
og2deq,timed_endpoints,81181
og2deq,wire_length_um,4.66364e+06
og2deq_170,bench_cycles,15553
og2deq_170,bench_idle_from_ns,393
og2deq_170,bench_idle_to_ns,39755
og2deq_170,bench_steady_from_ns,8615
og2deq_170,bench_steady_to_ns,107684
og2deq_170,bench_symbols_per_kcycle,1000
og2deq_170,cell_area_um2,1.52728e+06
og2deq_170,core_area_um2,4.41904e+06
og2deq_170,die_area_um2,4.51173e+06
og2deq_170,excepted_endpoints,26765
og2deq_170,exceptions,14
og2deq_170,hold_slack_ns,0.064809
og2deq_170,max_delays_ns,65.882
og2deq_170,period_ns,5.882
og2deq_170,power_mw,221.713
og2deq_170,setup_slack_ns,0.02501
og2deq_170,synth_cells,69935
og2deq_170,timed_endpoints,81181
og2deq_170,wire_length_um,4.78691e+06
og2deq_eco140,bench_cycles,15553
og2deq_eco140,bench_idle_from_ns,393
og2deq_eco140,bench_idle_to_ns,39755
og2deq_eco140,bench_steady_from_ns,8615
og2deq_eco140,bench_steady_to_ns,107684
og2deq_eco140,bench_symbols_per_kcycle,1000
og2deq_eco140,cell_area_um2,1.515e+06
og2deq_eco140,core_area_um2,4.41904e+06
og2deq_eco140,die_area_um2,4.51173e+06
og2deq_eco140,excepted_endpoints,26765
og2deq_eco140,exceptions,14
og2deq_eco140,hold_slack_ns,0.041477
og2deq_eco140,max_delays_ns,67.142
og2deq_eco140,period_ns,7.142
og2deq_eco140,power_mw,182.456
og2deq_eco140,setup_slack_ns,1.11793
og2deq_eco140,synth_cells,69373
og2deq_eco140,timed_endpoints,81181
og2deq_eco140,wire_length_um,4.66364e+06
og2deq_eco170,bench_cycles,15553
og2deq_eco170,bench_idle_from_ns,393
og2deq_eco170,bench_idle_to_ns,39755
og2deq_eco170,bench_steady_from_ns,8615
og2deq_eco170,bench_steady_to_ns,107684
og2deq_eco170,bench_symbols_per_kcycle,1000
og2deq_eco170,cell_area_um2,1.52589e+06
og2deq_eco170,core_area_um2,4.41904e+06
og2deq_eco170,die_area_um2,4.51173e+06
og2deq_eco170,excepted_endpoints,26765
og2deq_eco170,exceptions,14
og2deq_eco170,hold_slack_ns,0.04327
og2deq_eco170,max_delays_ns,65.882
og2deq_eco170,period_ns,5.882
og2deq_eco170,power_mw,221.496
og2deq_eco170,setup_slack_ns,-0.110733
og2deq_eco170,synth_cells,69373
og2deq_eco170,timed_endpoints,81181
og2deq_eco170,wire_length_um,4.6751e+06
