name,figure,value
tsunami_lct,bench_pss_cycles_per_output,16
tsunami_lct,bench_rx_to_residue_cycles,2
tsunami_lct,bench_smp_cycles_per_residue,2
tsunami_lct,bench_update_to_residue_cycles,6
tsunami_lct,bench_xcorr_cycles_per_output,16
tsunami_lct,cell_area_um2,486899
tsunami_lct,core_area_um2,4.56969e+06
tsunami_lct,die_area_um2,4.6724e+06
tsunami_lct,die_aspect_ratio,4.07852
tsunami_lct,excepted_endpoints,38170
tsunami_lct,exceptions,45
tsunami_lct,hold_slack_ns,0.138021
tsunami_lct,max_delays_ns,22
tsunami_lct,period_ns,12.195
tsunami_lct,power_mw,94.7075
tsunami_lct,setup_slack_ns,1.43284
tsunami_lct,synth_cells,33275
tsunami_lct,timed_endpoints,57299
tsunami_lct,wire_length_um,2.14662e+06
