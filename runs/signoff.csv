name,figure,value
fec_quad,bench_cycles,112303
fec_quad,bench_sustained_msym_per_s,482.05
fec_quad,cell_area_um2,2506.29
fec_quad,core_area_um2,5992.69
fec_quad,die_area_um2,6126.94
fec_quad,excepted_endpoints,0
fec_quad,exceptions,2
fec_quad,hold_slack_ns,0.009523
fec_quad,period_ns,1
fec_quad,power_mw,15.8817
fec_quad,setup_slack_ns,0.002765
fec_quad,synth_cells,12837
fec_quad,timed_endpoints,16674
fec_quad,wire_length_um,64434.8
gunnel_fec,bench_cycles,112303
gunnel_fec,bench_sustained_msym_per_s,482.05
gunnel_fec,cell_area_um2,4260.09
gunnel_fec,core_area_um2,133645
gunnel_fec,die_area_um2,135229
gunnel_fec,excepted_endpoints,240
gunnel_fec,exceptions,16
gunnel_fec,hold_slack_ns,0.009742
gunnel_fec,max_delays_ns,13.5
gunnel_fec,period_ns,1
gunnel_fec,power_mw,172.507
gunnel_fec,setup_slack_ns,0.035031
gunnel_fec,synth_cells,21766
gunnel_fec,timed_endpoints,24740
gunnel_fec,wire_length_um,427784
