name,figure,value
jarrah_msc,bench_accepted_per_kcycle,1000
jarrah_msc,bench_read_hit_cycles,11
jarrah_msc,bench_writebacks_per_kcycle,1000
jarrah_msc,cell_area_um2,13661.4
jarrah_msc,core_area_um2,461384
jarrah_msc,die_area_um2,464537
jarrah_msc,excepted_endpoints,296
jarrah_msc,exceptions,7
jarrah_msc,hold_slack_ns,0.004954
jarrah_msc,max_delays_ns,1.25
jarrah_msc,period_ns,1.25
jarrah_msc,power_mw,789.598
jarrah_msc,setup_slack_ns,0.046504
jarrah_msc,synth_cells,40864
jarrah_msc,timed_endpoints,97344
jarrah_msc,wire_length_um,3.1393e+06
jarrah_msc_eco,bench_accepted_per_kcycle,1000
jarrah_msc_eco,bench_read_hit_cycles,11
jarrah_msc_eco,bench_writebacks_per_kcycle,1000
jarrah_msc_eco,cell_area_um2,14043.7
jarrah_msc_eco,core_area_um2,461384
jarrah_msc_eco,die_area_um2,464537
jarrah_msc_eco,excepted_endpoints,296
jarrah_msc_eco,exceptions,7
jarrah_msc_eco,hold_slack_ns,0.006886
jarrah_msc_eco,max_delays_ns,1.25
jarrah_msc_eco,period_ns,1.25
jarrah_msc_eco,power_mw,790.834
jarrah_msc_eco,setup_slack_ns,-0.069301
jarrah_msc_eco,synth_cells,41961
jarrah_msc_eco,timed_endpoints,99944
jarrah_msc_eco,wire_length_um,3.46013e+06
msc_slice,bench_accepted_per_kcycle,1000
msc_slice,bench_read_hit_cycles,11
msc_slice,bench_writebacks_per_kcycle,1000
msc_slice,cell_area_um2,10790.4
msc_slice,core_area_um2,25397.2
msc_slice,die_area_um2,44640.4
msc_slice,excepted_endpoints,32
msc_slice,exceptions,3
msc_slice,hold_slack_ns,0.005607
msc_slice,period_ns,1.25
msc_slice,power_mw,94.7351
msc_slice,setup_slack_ns,0.087275
msc_slice,synth_cells,35205
msc_slice,timed_endpoints,92639
msc_slice,wire_length_um,761051
