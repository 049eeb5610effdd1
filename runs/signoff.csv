name,figure,value
gavdos_dfr,bench_drain_words_per_kcycle,500
gavdos_dfr,bench_full_drain_end_ns,1.1413e+06
gavdos_dfr,bench_full_drain_start_ns,820405
gavdos_dfr,cell_area_um2,675196
gavdos_dfr,core_area_um2,7.47601e+06
gavdos_dfr,die_area_um2,1.18061e+07
gavdos_dfr,excepted_endpoints,1035
gavdos_dfr,exceptions,21
gavdos_dfr,hold_slack_ns,0.050166
gavdos_dfr,max_delays_ns,67.0625
gavdos_dfr,multicycles,7
gavdos_dfr,period_ns,9.76562
gavdos_dfr,power_mw,64.8411
gavdos_dfr,setup_slack_ns,0.264274
gavdos_dfr,signal_wire_above_metal5_um,0
gavdos_dfr,synth_cells,30430
gavdos_dfr,timed_endpoints,42888
gavdos_dfr,wire_length_um,3.51844e+06
gavdos_dfr_realign,bench_drain_words_per_kcycle,500
gavdos_dfr_realign,bench_full_drain_end_ns,1.1413e+06
gavdos_dfr_realign,bench_full_drain_start_ns,820405
gavdos_dfr_realign,capture_fast_hold_against_release_1_0_ns,-0.004786
gavdos_dfr_realign,capture_fast_setup_against_release_1_0_ns,0.004332
gavdos_dfr_realign,capture_slow_hold_against_release_1_0_ns,0.000904
gavdos_dfr_realign,capture_slow_setup_against_release_1_0_ns,0.003865
gavdos_dfr_realign,capture_typ_hold_against_release_1_0_ns,0.001251
gavdos_dfr_realign,capture_typ_setup_against_release_1_0_ns,0.004505
gavdos_dfr_realign,cell_area_um2,675351
gavdos_dfr_realign,core_area_um2,7.47601e+06
gavdos_dfr_realign,die_area_um2,1.18061e+07
gavdos_dfr_realign,excepted_endpoints,1035
gavdos_dfr_realign,exceptions,21
gavdos_dfr_realign,func_fast_hold_against_release_1_0_ns,3e-06
gavdos_dfr_realign,func_fast_setup_against_release_1_0_ns,-1.2e-05
gavdos_dfr_realign,func_slow_hold_against_release_1_0_ns,0
gavdos_dfr_realign,func_slow_setup_against_release_1_0_ns,-9e-06
gavdos_dfr_realign,func_typ_hold_against_release_1_0_ns,0
gavdos_dfr_realign,func_typ_setup_against_release_1_0_ns,-1.9e-05
gavdos_dfr_realign,hold_slack_ns,0.050169
gavdos_dfr_realign,max_delays_ns,67.0625
gavdos_dfr_realign,multicycles,7
gavdos_dfr_realign,period_ns,9.76562
gavdos_dfr_realign,power_mw,64.8401
gavdos_dfr_realign,setup_slack_ns,0.264265
gavdos_dfr_realign,shift_fast_hold_against_release_1_0_ns,-0.004786
gavdos_dfr_realign,shift_fast_setup_against_release_1_0_ns,0.004332
gavdos_dfr_realign,shift_slow_hold_against_release_1_0_ns,0
gavdos_dfr_realign,shift_slow_setup_against_release_1_0_ns,0.003865
gavdos_dfr_realign,shift_typ_hold_against_release_1_0_ns,0
gavdos_dfr_realign,shift_typ_setup_against_release_1_0_ns,0.004505
gavdos_dfr_realign,signal_wire_above_metal5_um,0
gavdos_dfr_realign,synth_cells,30270
gavdos_dfr_realign,timed_endpoints,42888
gavdos_dfr_realign,wire_length_um,3.52016e+06
