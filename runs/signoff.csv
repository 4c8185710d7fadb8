name,figure,value
dnlc_bank,bench_hit_latency_cycles,11
dnlc_bank,bench_lookups_per_kcycle,1000
dnlc_bank,bench_virus_end_ns,3911
dnlc_bank,bench_virus_start_ns,159
dnlc_bank,cell_area_um2,5685.21
dnlc_bank,core_area_um2,15091.9
dnlc_bank,die_area_um2,15656.6
dnlc_bank,excepted_endpoints,1036
dnlc_bank,exceptions,6
dnlc_bank,hold_slack_ns,-0.002216
dnlc_bank,max_delays_ns,0.938
dnlc_bank,period_ns,0.938
dnlc_bank,power_mw,49.0147
dnlc_bank,setup_slack_ns,-0.011037
dnlc_bank,synth_cells,27927
dnlc_bank,timed_endpoints,35596
dnlc_bank,wire_length_um,257329
