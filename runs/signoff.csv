name,figure,value
gavdos_dfr,bench_drain_words_per_kcycle,500
gavdos_dfr,bench_full_drain_end_ns,1.1413e+06
gavdos_dfr,bench_full_drain_start_ns,820405
gavdos_dfr,cell_area_um2,688402
gavdos_dfr,core_area_um2,7.47601e+06
gavdos_dfr,die_area_um2,1.18061e+07
gavdos_dfr,excepted_endpoints,1035
gavdos_dfr,exceptions,20
gavdos_dfr,hold_slack_ns,0.050198
gavdos_dfr,max_delays_ns,67.0625
gavdos_dfr,multicycles,7
gavdos_dfr,period_ns,9.76562
gavdos_dfr,power_mw,64.9914
gavdos_dfr,setup_slack_ns,0.713275
gavdos_dfr,signal_wire_above_metal5_um,0
gavdos_dfr,synth_cells,30300
gavdos_dfr,timed_endpoints,47975
gavdos_dfr,wire_length_um,3.65935e+06
gavdos_dfr_bist_end_irq,bench_drain_words_per_kcycle,500
gavdos_dfr_bist_end_irq,bench_full_drain_end_ns,1.1413e+06
gavdos_dfr_bist_end_irq,bench_full_drain_start_ns,820405
gavdos_dfr_bist_end_irq,capture_fast_hold_against_release_2_0_ns,-0.000862
gavdos_dfr_bist_end_irq,capture_fast_setup_against_release_2_0_ns,0.000779
gavdos_dfr_bist_end_irq,capture_slow_hold_against_release_2_0_ns,0
gavdos_dfr_bist_end_irq,capture_slow_setup_against_release_2_0_ns,0.002483
gavdos_dfr_bist_end_irq,capture_typ_hold_against_release_2_0_ns,0
gavdos_dfr_bist_end_irq,capture_typ_setup_against_release_2_0_ns,0.001482
gavdos_dfr_bist_end_irq,cell_area_um2,684384
gavdos_dfr_bist_end_irq,core_area_um2,7.47601e+06
gavdos_dfr_bist_end_irq,die_area_um2,1.18061e+07
gavdos_dfr_bist_end_irq,excepted_endpoints,1035
gavdos_dfr_bist_end_irq,exceptions,21
gavdos_dfr_bist_end_irq,func_fast_hold_against_release_2_0_ns,0
gavdos_dfr_bist_end_irq,func_fast_setup_against_release_2_0_ns,-0.000185
gavdos_dfr_bist_end_irq,func_slow_hold_against_release_2_0_ns,0
gavdos_dfr_bist_end_irq,func_slow_setup_against_release_2_0_ns,6e-06
gavdos_dfr_bist_end_irq,func_typ_hold_against_release_2_0_ns,0
gavdos_dfr_bist_end_irq,func_typ_setup_against_release_2_0_ns,-0.00031
gavdos_dfr_bist_end_irq,hold_slack_ns,0.051801
gavdos_dfr_bist_end_irq,max_delays_ns,67.0625
gavdos_dfr_bist_end_irq,multicycles,7
gavdos_dfr_bist_end_irq,period_ns,9.76562
gavdos_dfr_bist_end_irq,power_mw,64.8998
gavdos_dfr_bist_end_irq,setup_slack_ns,0.60746
gavdos_dfr_bist_end_irq,shift_fast_hold_against_release_2_0_ns,-0.000862
gavdos_dfr_bist_end_irq,shift_fast_setup_against_release_2_0_ns,0.000779
gavdos_dfr_bist_end_irq,shift_slow_hold_against_release_2_0_ns,0
gavdos_dfr_bist_end_irq,shift_slow_setup_against_release_2_0_ns,0.002483
gavdos_dfr_bist_end_irq,shift_typ_hold_against_release_2_0_ns,0
gavdos_dfr_bist_end_irq,shift_typ_setup_against_release_2_0_ns,0.001482
gavdos_dfr_bist_end_irq,signal_wire_above_metal5_um,0
gavdos_dfr_bist_end_irq,synth_cells,30267
gavdos_dfr_bist_end_irq,timed_endpoints,42888
gavdos_dfr_bist_end_irq,wire_length_um,3.53705e+06
