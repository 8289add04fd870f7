name,figure,value
tsunami_lct,bench_pss_cycles_per_output,16
tsunami_lct,bench_rx_to_residue_cycles,2
tsunami_lct,bench_smp_cycles_per_residue,2
tsunami_lct,bench_update_to_residue_cycles,6
tsunami_lct,bench_xcorr_cycles_per_output,16
tsunami_lct,cell_area_um2,481639
tsunami_lct,core_area_um2,4.60173e+06
tsunami_lct,die_area_um2,4.70501e+06
tsunami_lct,die_aspect_ratio,4.07852
tsunami_lct,excepted_endpoints,37970
tsunami_lct,exceptions,45
tsunami_lct,hold_slack_ns,0.136868
tsunami_lct,max_delays_ns,22
tsunami_lct,period_ns,12.195
tsunami_lct,power_mw,103.69
tsunami_lct,setup_slack_ns,1.08114
tsunami_lct,synth_cells,33661
tsunami_lct,timed_endpoints,59356
tsunami_lct,wire_length_um,2.21198e+06
