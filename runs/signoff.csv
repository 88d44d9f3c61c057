name,figure,value
fec_part,bench_bytes_per_kcycle,1000
fec_part,bench_cycles,16605
fec_part,cell_area_um2,801736
fec_part,core_area_um2,1.3628e+06
fec_part,die_area_um2,1.41456e+06
fec_part,excepted_endpoints,612
fec_part,exceptions,12
fec_part,hold_slack_ns,-0.100664
fec_part,max_delays_ns,8.47
fec_part,period_ns,8.47
fec_part,power_mw,23.5294
fec_part,setup_slack_ns,-0.559244
fec_part,synth_cells,33697
fec_part,timed_endpoints,27489
fec_part,wire_length_um,4.17595e+06
