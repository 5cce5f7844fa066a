name,figure,value
dpa_tile,bench_fp8_macs_per_cycle,256
dpa_tile,bench_idle_end_ns,979.132
dpa_tile,bench_idle_start_ns,407.932
dpa_tile,bench_load_end_ns,339.388
dpa_tile,bench_load_start_ns,96.628
dpa_tile,cell_area_um2,2191.3
dpa_tile,core_area_um2,3066.29
dpa_tile,die_area_um2,3310.42
dpa_tile,excepted_endpoints,0
dpa_tile,exceptions,2
dpa_tile,hold_slack_ns,0.011455
dpa_tile,period_ns,0.952
dpa_tile,power_mw,3.43979
dpa_tile,setup_slack_ns,0.010424
dpa_tile,synth_cells,14246
dpa_tile,timed_endpoints,9060
dpa_tile,wire_length_um,64749.8
isobar_dpa,bench_fp8_macs_per_cycle,256
isobar_dpa,bench_idle_end_ns,979.132
isobar_dpa,bench_idle_start_ns,407.932
isobar_dpa,bench_load_end_ns,339.388
isobar_dpa,bench_load_start_ns,96.628
isobar_dpa,cell_area_um2,4605.33
isobar_dpa,core_area_um2,78334.6
isobar_dpa,die_area_um2,79549.8
isobar_dpa,excepted_endpoints,0
isobar_dpa,exceptions,2
isobar_dpa,hold_slack_ns,0.006022
isobar_dpa,period_ns,0.952
isobar_dpa,power_mw,63.339
isobar_dpa,setup_slack_ns,0.031713
isobar_dpa,synth_cells,13096
isobar_dpa,timed_endpoints,35298
isobar_dpa,wire_length_um,595593
isobar_dpa_eco,bench_fp8_macs_per_cycle,256
isobar_dpa_eco,bench_idle_end_ns,979.132
isobar_dpa_eco,bench_idle_start_ns,407.932
isobar_dpa_eco,bench_load_end_ns,339.388
isobar_dpa_eco,bench_load_start_ns,96.628
isobar_dpa_eco,cell_area_um2,4775.8
isobar_dpa_eco,core_area_um2,78334.6
isobar_dpa_eco,die_area_um2,79549.8
isobar_dpa_eco,excepted_endpoints,0
isobar_dpa_eco,exceptions,2
isobar_dpa_eco,hold_slack_ns,0.011226
isobar_dpa_eco,period_ns,0.952
isobar_dpa_eco,power_mw,63.4302
isobar_dpa_eco,setup_slack_ns,0.02644
isobar_dpa_eco,synth_cells,13096
isobar_dpa_eco,timed_endpoints,35298
isobar_dpa_eco,wire_length_um,547941
