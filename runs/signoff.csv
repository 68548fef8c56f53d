name,figure,value
fec_quad,bench_cycles,134334
fec_quad,bench_sustained_msym_per_s,387.7
fec_quad,cell_area_um2,2410
fec_quad,core_area_um2,5992.69
fec_quad,die_area_um2,6126.94
fec_quad,excepted_endpoints,0
fec_quad,exceptions,1
fec_quad,hold_slack_ns,0.00634
fec_quad,period_ns,1
fec_quad,power_mw,6.53298
fec_quad,setup_slack_ns,0.004197
fec_quad,synth_cells,11258
fec_quad,timed_endpoints,21102
fec_quad,wire_length_um,58789.9
gunnel_fec,bench_cycles,134334
gunnel_fec,bench_sustained_msym_per_s,387.7
gunnel_fec,cell_area_um2,4514.64
gunnel_fec,core_area_um2,133645
gunnel_fec,die_area_um2,135229
gunnel_fec,excepted_endpoints,12238
gunnel_fec,exceptions,15
gunnel_fec,hold_slack_ns,0.007379
gunnel_fec,max_delays_ns,13.5
gunnel_fec,period_ns,1
gunnel_fec,power_mw,90.8289
gunnel_fec,setup_slack_ns,0.006847
gunnel_fec,synth_cells,21057
gunnel_fec,timed_endpoints,31379
gunnel_fec,wire_length_um,444964
gunnel_fec_eco,bench_cycles,134319
gunnel_fec_eco,bench_sustained_msym_per_s,387.7
gunnel_fec_eco,cell_area_um2,4290.31
gunnel_fec_eco,core_area_um2,133645
gunnel_fec_eco,die_area_um2,135229
gunnel_fec_eco,excepted_endpoints,11734
gunnel_fec_eco,exceptions,15
gunnel_fec_eco,hold_slack_ns,0.009939
gunnel_fec_eco,max_delays_ns,13.5
gunnel_fec_eco,period_ns,1
gunnel_fec_eco,power_mw,172.205
gunnel_fec_eco,setup_slack_ns,0.011124
gunnel_fec_eco,synth_cells,22081
gunnel_fec_eco,timed_endpoints,30547
gunnel_fec_eco,wire_length_um,444236
gunnel_fec_metal,bench_cycles,134319
gunnel_fec_metal,bench_sustained_msym_per_s,387.7
gunnel_fec_metal,cell_area_um2,4421.49
gunnel_fec_metal,core_area_um2,133645
gunnel_fec_metal,die_area_um2,135229
gunnel_fec_metal,excepted_endpoints,11838
gunnel_fec_metal,exceptions,15
gunnel_fec_metal,hold_slack_ns,0.010076
gunnel_fec_metal,max_delays_ns,13.5
gunnel_fec_metal,period_ns,1
gunnel_fec_metal,power_mw,172.439
gunnel_fec_metal,setup_slack_ns,0.008783
gunnel_fec_metal,synth_cells,22048
gunnel_fec_metal,timed_endpoints,30707
gunnel_fec_metal,wire_length_um,428952
