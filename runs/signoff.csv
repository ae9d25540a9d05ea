name,figure,value
dose_corrector,bench_cycles_per_row,32
dose_corrector,bench_mask_latency_cycles,7
dose_corrector,cell_area_um2,1979.48
dose_corrector,core_area_um2,9500.33
dose_corrector,die_area_um2,10032.2
dose_corrector,excepted_endpoints,0
dose_corrector,exceptions,2
dose_corrector,hold_slack_ns,0.012032
dose_corrector,period_ns,1
dose_corrector,power_mw,18.0277
dose_corrector,setup_slack_ns,0.017083
dose_corrector,synth_cells,13426
dose_corrector,timed_endpoints,8282
dose_corrector,wire_length_um,115710
tdi_feeder,bench_cycles_per_row,32
tdi_feeder,bench_mask_latency_cycles,7
tdi_feeder,cell_area_um2,1840.13
tdi_feeder,core_area_um2,125709
tdi_feeder,die_area_um2,127322
tdi_feeder,excepted_endpoints,398
tdi_feeder,exceptions,23
tdi_feeder,hold_slack_ns,0.012049
tdi_feeder,max_delays_ns,1
tdi_feeder,period_ns,1
tdi_feeder,power_mw,218.065
tdi_feeder,setup_slack_ns,0.02101
tdi_feeder,synth_cells,10646
tdi_feeder,timed_endpoints,12160
tdi_feeder,wire_length_um,186362
tdi_slice,bench_cycles_per_row,32
tdi_slice,bench_mask_latency_cycles,7
tdi_slice,cell_area_um2,3064.83
tdi_slice,core_area_um2,20017.6
tdi_slice,die_area_um2,20653.9
tdi_slice,excepted_endpoints,0
tdi_slice,exceptions,2
tdi_slice,hold_slack_ns,0.010477
tdi_slice,period_ns,1
tdi_slice,power_mw,39.8483
tdi_slice,setup_slack_ns,0.011892
tdi_slice,synth_cells,15123
tdi_slice,timed_endpoints,21372
tdi_slice,wire_length_um,230677
