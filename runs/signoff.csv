name,figure,value
cecina_tcr,bench_cycles,366063
cecina_tcr,bench_decode_latency_cycles,13563
cecina_tcr,cell_area_um2,1.44591e+06
cecina_tcr,core_area_um2,5.91054e+06
cecina_tcr,die_area_um2,6.04137e+06
cecina_tcr,excepted_endpoints,8814
cecina_tcr,exceptions,15
cecina_tcr,hold_slack_ns,0.05524
cecina_tcr,max_delays_ns,10
cecina_tcr,multicycles,3
cecina_tcr,period_ns,12.218
cecina_tcr,power_mw,107.278
cecina_tcr,setup_slack_ns,0.028692
cecina_tcr,synth_cells,85424
cecina_tcr,timed_endpoints,125439
cecina_tcr,wire_length_um,6.16198e+06
