name,figure,value
loddon_tbb,bench_butterflies,1
loddon_tbb,bench_fft_cycles,5190
loddon_tbb,bench_hypotheses,8
loddon_tbb,bench_max_phase_error_deg,0.176
loddon_tbb,bench_min_core_pulse_ns,6.41
loddon_tbb,bench_sweep_cycles,45713
loddon_tbb,bench_transport_cycles,13
loddon_tbb,cell_area_um2,544686
loddon_tbb,cells_power_mw,19.0881
loddon_tbb,core_area_um2,4.66035e+06
loddon_tbb,die_area_um2,4.754e+06
loddon_tbb,excepted_endpoints,40466
loddon_tbb,exceptions,35
loddon_tbb,fft_cycles_per_butterfly_pair,2595
loddon_tbb,hold_slack_ns,0.114462
loddon_tbb,hypotheses_per_butterfly,8
loddon_tbb,max_delays_ns,207.69
loddon_tbb,period_ns,12.82
loddon_tbb,power_mw,77.6197
loddon_tbb,setup_slack_ns,1.1972
loddon_tbb,synth_cells,42478
loddon_tbb,timed_endpoints,68718
loddon_tbb,wire_length_um,2.67947e+06
loddon_tbb_dual,bench_butterflies,2
loddon_tbb_dual,bench_fft_cycles,2630
loddon_tbb_dual,bench_hypotheses,16
loddon_tbb_dual,bench_max_phase_error_deg,0.176
loddon_tbb_dual,bench_min_core_pulse_ns,6.41
loddon_tbb_dual,bench_sweep_cycles,50465
loddon_tbb_dual,bench_transport_cycles,13
loddon_tbb_dual,cell_area_um2,605680
loddon_tbb_dual,cells_power_mw,22.1196
loddon_tbb_dual,core_area_um2,4.74932e+06
loddon_tbb_dual,die_area_um2,4.84387e+06
loddon_tbb_dual,excepted_endpoints,43520
loddon_tbb_dual,exceptions,35
loddon_tbb_dual,fft_cycles_per_butterfly_pair,2630
loddon_tbb_dual,hold_slack_ns,0.107484
loddon_tbb_dual,hypotheses_per_butterfly,8
loddon_tbb_dual,max_delays_ns,207.69
loddon_tbb_dual,period_ns,12.82
loddon_tbb_dual,power_mw,82.5057
loddon_tbb_dual,setup_slack_ns,1.38557
loddon_tbb_dual,synth_cells,47740
loddon_tbb_dual,timed_endpoints,73976
loddon_tbb_dual,wire_length_um,3.01928e+06
