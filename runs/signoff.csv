name,figure,value
compass_acq,bench_beam_msps,8.7501
compass_acq,cell_area_um2,495453
compass_acq,core_area_um2,9.45635e+06
compass_acq,die_area_um2,1.07737e+07
compass_acq,excepted_endpoints,398
compass_acq,exceptions,14
compass_acq,hold_slack_ns,0.065751
compass_acq,max_delays_ns,7
compass_acq,period_ns,7.1428
compass_acq,power_mw,208.089
compass_acq,setup_slack_ns,0.151061
compass_acq,synth_cells,20768
compass_acq,timed_endpoints,21459
compass_acq,wire_length_um,2.54584e+06
compass_acq_area,bench_beam_msps,8.7501
compass_acq_area,cell_area_um2,535246
compass_acq_area,core_area_um2,8.56708e+06
compass_acq_area,die_area_um2,9.82311e+06
compass_acq_area,excepted_endpoints,398
compass_acq_area,exceptions,14
compass_acq_area,hold_slack_ns,0.088232
compass_acq_area,max_delays_ns,7
compass_acq_area,period_ns,7.1428
compass_acq_area,power_mw,178.492
compass_acq_area,setup_slack_ns,0.183425
compass_acq_area,synth_cells,22085
compass_acq_area,timed_endpoints,22510
compass_acq_area,wire_length_um,2.7083e+06
compass_acq_framed,bench_beam_msps,8.7501
compass_acq_framed,cell_area_um2,509389
compass_acq_framed,core_area_um2,9.45635e+06
compass_acq_framed,die_area_um2,1.07737e+07
compass_acq_framed,excepted_endpoints,398
compass_acq_framed,exceptions,14
compass_acq_framed,hold_slack_ns,0.065751
compass_acq_framed,max_delays_ns,7
compass_acq_framed,period_ns,7.1428
compass_acq_framed,power_mw,209.872
compass_acq_framed,setup_slack_ns,0.024552
compass_acq_framed,synth_cells,21263
compass_acq_framed,timed_endpoints,21669
compass_acq_framed,wire_length_um,2.7062e+06
compass_acq_g160,bench_beam_msps,10
compass_acq_g160,cell_area_um2,536003
compass_acq_g160,core_area_um2,9.00623e+06
compass_acq_g160,die_area_um2,1.02929e+07
compass_acq_g160,excepted_endpoints,398
compass_acq_g160,exceptions,14
compass_acq_g160,hold_slack_ns,0.069786
compass_acq_g160,max_delays_ns,6.25
compass_acq_g160,period_ns,6.25
compass_acq_g160,power_mw,205.083
compass_acq_g160,setup_slack_ns,0.153088
compass_acq_g160,synth_cells,22490
compass_acq_g160,timed_endpoints,22510
compass_acq_g160,wire_length_um,2.77793e+06
compass_acq_lp,bench_beam_msps,8.7501
compass_acq_lp,cell_area_um2,505009
compass_acq_lp,core_area_um2,9.45635e+06
compass_acq_lp,die_area_um2,1.07737e+07
compass_acq_lp,excepted_endpoints,398
compass_acq_lp,exceptions,14
compass_acq_lp,hold_slack_ns,0.087759
compass_acq_lp,max_delays_ns,7
compass_acq_lp,period_ns,7.1428
compass_acq_lp,power_mw,179.065
compass_acq_lp,setup_slack_ns,0.308615
compass_acq_lp,synth_cells,21108
compass_acq_lp,timed_endpoints,21695
compass_acq_lp,wire_length_um,2.53106e+06
compass_acq_taps,bench_beam_msps,8.7501
compass_acq_taps,cell_area_um2,495500
compass_acq_taps,core_area_um2,9.45635e+06
compass_acq_taps,die_area_um2,1.07737e+07
compass_acq_taps,excepted_endpoints,398
compass_acq_taps,exceptions,14
compass_acq_taps,hold_slack_ns,0.065751
compass_acq_taps,max_delays_ns,7
compass_acq_taps,period_ns,7.1428
compass_acq_taps,power_mw,208.089
compass_acq_taps,setup_slack_ns,0.151061
compass_acq_taps,synth_cells,20768
compass_acq_taps,timed_endpoints,21459
compass_acq_taps,wire_length_um,2.54584e+06
subarray_corr,bench_beam_msps,8.751
subarray_corr,cell_area_um2,503507
subarray_corr,core_area_um2,1.46313e+06
subarray_corr,die_area_um2,1.47943e+06
subarray_corr,excepted_endpoints,0
subarray_corr,exceptions,4
subarray_corr,hold_slack_ns,0.079613
subarray_corr,period_ns,7.1428
subarray_corr,power_mw,46.0436
subarray_corr,setup_slack_ns,0.177103
subarray_corr,synth_cells,25021
subarray_corr,timed_endpoints,17238
subarray_corr,wire_length_um,1.61465e+06
subarray_corr_area,bench_beam_msps,8.751
subarray_corr_area,cell_area_um2,436138
subarray_corr_area,core_area_um2,1.32048e+06
subarray_corr_area,die_area_um2,1.33597e+06
subarray_corr_area,excepted_endpoints,0
subarray_corr_area,exceptions,4
subarray_corr_area,hold_slack_ns,0.098804
subarray_corr_area,period_ns,7.1428
subarray_corr_area,power_mw,40.9156
subarray_corr_area,setup_slack_ns,0.291594
subarray_corr_area,synth_cells,21094
subarray_corr_area,timed_endpoints,15326
subarray_corr_area,wire_length_um,1.31239e+06
subarray_corr_framed,bench_beam_msps,8.751
subarray_corr_framed,cell_area_um2,509055
subarray_corr_framed,core_area_um2,1.46313e+06
subarray_corr_framed,die_area_um2,1.47943e+06
subarray_corr_framed,excepted_endpoints,0
subarray_corr_framed,exceptions,4
subarray_corr_framed,hold_slack_ns,0.080556
subarray_corr_framed,period_ns,7.1428
subarray_corr_framed,power_mw,46.4389
subarray_corr_framed,setup_slack_ns,0.100877
subarray_corr_framed,synth_cells,25212
subarray_corr_framed,timed_endpoints,17372
subarray_corr_framed,wire_length_um,1.68339e+06
subarray_corr_g160,bench_beam_msps,10
subarray_corr_g160,cell_area_um2,448861
subarray_corr_g160,core_area_um2,1.39089e+06
subarray_corr_g160,die_area_um2,1.40679e+06
subarray_corr_g160,excepted_endpoints,0
subarray_corr_g160,exceptions,4
subarray_corr_g160,hold_slack_ns,0.087604
subarray_corr_g160,period_ns,6.25
subarray_corr_g160,power_mw,47.1059
subarray_corr_g160,setup_slack_ns,0.171956
subarray_corr_g160,synth_cells,22254
subarray_corr_g160,timed_endpoints,15326
subarray_corr_g160,wire_length_um,1.32984e+06
subarray_corr_lp,bench_beam_msps,8.751
subarray_corr_lp,cell_area_um2,507651
subarray_corr_lp,core_area_um2,1.46313e+06
subarray_corr_lp,die_area_um2,1.47943e+06
subarray_corr_lp,excepted_endpoints,0
subarray_corr_lp,exceptions,4
subarray_corr_lp,hold_slack_ns,0.076327
subarray_corr_lp,period_ns,7.1428
subarray_corr_lp,power_mw,41.2127
subarray_corr_lp,setup_slack_ns,0.202721
subarray_corr_lp,synth_cells,25545
subarray_corr_lp,timed_endpoints,17438
subarray_corr_lp,wire_length_um,1.50126e+06
