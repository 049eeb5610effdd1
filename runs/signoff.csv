name,figure,value
gavdos_dfr,bench_drain_words_per_kcycle,500
gavdos_dfr,bench_full_drain_end_ns,1.1413e+06
gavdos_dfr,bench_full_drain_start_ns,820405
gavdos_dfr,cell_area_um2,684384
gavdos_dfr,core_area_um2,7.47601e+06
gavdos_dfr,die_area_um2,1.18061e+07
gavdos_dfr,excepted_endpoints,1035
gavdos_dfr,exceptions,21
gavdos_dfr,hold_slack_ns,0.051801
gavdos_dfr,max_delays_ns,67.0625
gavdos_dfr,multicycles,7
gavdos_dfr,period_ns,9.76562
gavdos_dfr,power_mw,64.8993
gavdos_dfr,setup_slack_ns,0.607454
gavdos_dfr,signal_wire_above_metal5_um,0
gavdos_dfr,synth_cells,30322
gavdos_dfr,timed_endpoints,42888
gavdos_dfr,wire_length_um,3.53627e+06
