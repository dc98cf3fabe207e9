name,figure,value
subarray_corr,bench_beam_msps,8.751
subarray_corr,cell_area_um2,505452
subarray_corr,core_area_um2,1.6131e+06
subarray_corr,die_area_um2,1.63022e+06
subarray_corr,excepted_endpoints,0
subarray_corr,exceptions,4
subarray_corr,hold_slack_ns,0.076643
subarray_corr,period_ns,7.1428
subarray_corr,power_mw,45.8377
subarray_corr,setup_slack_ns,0.200441
subarray_corr,synth_cells,25021
subarray_corr,timed_endpoints,17238
subarray_corr,wire_length_um,1.55585e+06
