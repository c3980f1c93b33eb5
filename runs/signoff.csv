name,figure,value
vdcm_decoder,bench_gpixels_per_s,2.2002
vdcm_decoder,cell_area_um2,14635.4
vdcm_decoder,core_area_um2,44043.7
vdcm_decoder,die_area_um2,45927.7
vdcm_decoder,excepted_endpoints,3778
vdcm_decoder,exceptions,32
vdcm_decoder,hold_slack_ns,0.009127
vdcm_decoder,max_delays_ns,2.176
vdcm_decoder,period_ns,1.176
vdcm_decoder,power_mw,88.5176
vdcm_decoder,setup_slack_ns,0.028407
vdcm_decoder,synth_cells,75381
vdcm_decoder,timed_endpoints,146421
vdcm_decoder,wire_length_um,585171
