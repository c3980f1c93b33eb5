name,figure,value
vdcm_decoder,bench_gpixels_per_s,2.2002
vdcm_decoder,cell_area_um2,12828.1
vdcm_decoder,core_area_um2,44043.7
vdcm_decoder,die_area_um2,45927.7
vdcm_decoder,excepted_endpoints,3784
vdcm_decoder,exceptions,32
vdcm_decoder,hold_slack_ns,0.011005
vdcm_decoder,max_delays_ns,2.176
vdcm_decoder,period_ns,1.176
vdcm_decoder,power_mw,87.0831
vdcm_decoder,setup_slack_ns,0.057088
vdcm_decoder,synth_cells,62137
vdcm_decoder,timed_endpoints,124371
vdcm_decoder,wire_length_um,550703
