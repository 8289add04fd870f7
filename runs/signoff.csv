name,figure,value
tsunami_lct,bench_pss_cycles_per_output,16
tsunami_lct,bench_rx_to_residue_cycles,2
tsunami_lct,bench_smp_cycles_per_residue,2
tsunami_lct,bench_update_to_residue_cycles,6
tsunami_lct,bench_xcorr_cycles_per_output,16
tsunami_lct,cell_area_um2,477556
tsunami_lct,core_area_um2,4.56095e+06
tsunami_lct,die_area_um2,4.6635e+06
tsunami_lct,die_aspect_ratio,4.07852
tsunami_lct,excepted_endpoints,38138
tsunami_lct,exceptions,45
tsunami_lct,hold_slack_ns,0.142379
tsunami_lct,max_delays_ns,22
tsunami_lct,period_ns,12.195
tsunami_lct,power_mw,93.7183
tsunami_lct,setup_slack_ns,0.75182
tsunami_lct,synth_cells,32131
tsunami_lct,timed_endpoints,57283
tsunami_lct,wire_length_um,2.14339e+06
tsunami_lct_100mhz,bench_pss_cycles_per_output,16
tsunami_lct_100mhz,bench_rx_to_residue_cycles,2
tsunami_lct_100mhz,bench_smp_cycles_per_residue,2
tsunami_lct_100mhz,bench_update_to_residue_cycles,6
tsunami_lct_100mhz,bench_xcorr_cycles_per_output,16
tsunami_lct_100mhz,cell_area_um2,477556
tsunami_lct_100mhz,core_area_um2,4.56095e+06
tsunami_lct_100mhz,die_area_um2,4.6635e+06
tsunami_lct_100mhz,die_aspect_ratio,4.04255
tsunami_lct_100mhz,excepted_endpoints,38138
tsunami_lct_100mhz,exceptions,45
tsunami_lct_100mhz,hold_slack_ns,0.142379
tsunami_lct_100mhz,max_delays_ns,28
tsunami_lct_100mhz,period_ns,10
tsunami_lct_100mhz,power_mw,99.5895
tsunami_lct_100mhz,setup_slack_ns,0.641637
tsunami_lct_100mhz,synth_cells,32131
tsunami_lct_100mhz,timed_endpoints,57283
tsunami_lct_100mhz,wire_length_um,2.14339e+06
