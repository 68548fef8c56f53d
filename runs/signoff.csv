name,figure,value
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
