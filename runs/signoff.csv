name,figure,value
loddon_tbb,bench_butterflies,1
loddon_tbb,bench_fft_cycles,5190
loddon_tbb,bench_hypotheses,8
loddon_tbb,bench_max_phase_error_deg,0.176
loddon_tbb,bench_min_core_pulse_ns,6.41
loddon_tbb,bench_sweep_cycles,45713
loddon_tbb,bench_transport_cycles,13
loddon_tbb,cell_area_um2,542836
loddon_tbb,cells_power_mw,19.1004
loddon_tbb,core_area_um2,4.66035e+06
loddon_tbb,die_area_um2,4.754e+06
loddon_tbb,excepted_endpoints,39518
loddon_tbb,exceptions,35
loddon_tbb,fft_cycles_per_butterfly_pair,2595
loddon_tbb,hold_slack_ns,0.122772
loddon_tbb,hypotheses_per_butterfly,8
loddon_tbb,max_delays_ns,207.69
loddon_tbb,period_ns,12.82
loddon_tbb,power_mw,77.6272
loddon_tbb,setup_slack_ns,1.42162
loddon_tbb,synth_cells,42951
loddon_tbb,timed_endpoints,67296
loddon_tbb,wire_length_um,2.70763e+06
loddon_tbb_dual,bench_butterflies,2
loddon_tbb_dual,bench_fft_cycles,2630
loddon_tbb_dual,bench_hypotheses,16
loddon_tbb_dual,bench_max_phase_error_deg,0.176
loddon_tbb_dual,bench_min_core_pulse_ns,6.41
loddon_tbb_dual,bench_sweep_cycles,50465
loddon_tbb_dual,bench_transport_cycles,13
loddon_tbb_dual,cell_area_um2,600475
loddon_tbb_dual,cells_power_mw,22.0447
loddon_tbb_dual,core_area_um2,4.74932e+06
loddon_tbb_dual,die_area_um2,4.84387e+06
loddon_tbb_dual,excepted_endpoints,42580
loddon_tbb_dual,exceptions,35
loddon_tbb_dual,fft_cycles_per_butterfly_pair,2630
loddon_tbb_dual,hold_slack_ns,0.127958
loddon_tbb_dual,hypotheses_per_butterfly,8
loddon_tbb_dual,max_delays_ns,207.69
loddon_tbb_dual,period_ns,12.82
loddon_tbb_dual,power_mw,82.4282
loddon_tbb_dual,setup_slack_ns,1.4603
loddon_tbb_dual,synth_cells,47778
loddon_tbb_dual,timed_endpoints,72558
loddon_tbb_dual,wire_length_um,2.96999e+06
