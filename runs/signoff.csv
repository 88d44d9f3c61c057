name,figure,value
fec_part,bench_bytes_per_kcycle,1000
fec_part,bench_cycles,16624
fec_part,cell_area_um2,881169
fec_part,core_area_um2,1.3628e+06
fec_part,die_area_um2,1.41456e+06
fec_part,excepted_endpoints,7951
fec_part,exceptions,13
fec_part,hold_slack_ns,0.050429
fec_part,max_delays_ns,8.47
fec_part,period_ns,8.47
fec_part,power_mw,29.223
fec_part,setup_slack_ns,0.154032
fec_part,synth_cells,35997
fec_part,timed_endpoints,24576
fec_part,wire_length_um,4.5926e+06
fec_top,bench_cycles,38305
fec_top,bench_top_bytes_per_kcycle,3303
fec_top,cell_area_um2,2.00313e+06
fec_top,core_area_um2,1.72699e+07
fec_top,die_area_um2,1.75226e+07
fec_top,excepted_endpoints,12748
fec_top,exceptions,16
fec_top,hold_slack_ns,-0.087613
fec_top,max_delays_ns,8.47
fec_top,period_ns,8.47
fec_top,power_mw,280.704
fec_top,setup_slack_ns,0.094113
fec_top,synth_cells,129535
fec_top,timed_endpoints,41092
fec_top,wire_length_um,1.65909e+07
