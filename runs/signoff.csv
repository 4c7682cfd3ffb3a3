name,figure,value
cecina_tcr,bench_cycles,366047
cecina_tcr,bench_decode_latency_cycles,13563
cecina_tcr,cell_area_um2,1.35538e+06
cecina_tcr,core_area_um2,5.91054e+06
cecina_tcr,die_area_um2,6.04137e+06
cecina_tcr,excepted_endpoints,7204
cecina_tcr,exceptions,13
cecina_tcr,hold_slack_ns,-1.10041
cecina_tcr,max_delays_ns,10
cecina_tcr,period_ns,12.218
cecina_tcr,power_mw,98.7917
cecina_tcr,setup_slack_ns,-1.16006
cecina_tcr,synth_cells,79638
cecina_tcr,timed_endpoints,123155
cecina_tcr,wire_length_um,7.1224e+06
