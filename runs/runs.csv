run,rtl_commit,design,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,utilization,record
part_synth_1,fcb33ac,subarray_corr N_LANES=2,synthesis,,,,,,402502,25275,,part_synth_1.rst
part_lanes_1,1130053,subarray_corr N_LANES=1,synthesis,,,,,,337051,19683,,part_synth_1.rst
part_lanes_2,1130053,subarray_corr N_LANES=2,synthesis,,,,,,400525,25019,,part_synth_1.rst
part_lanes_3,1130053,subarray_corr N_LANES=3,synthesis,,,,,,400525,25019,,part_synth_1.rst
part_lanes_4,1130053,subarray_corr N_LANES=4,synthesis,,,,,,640177,39352,,part_synth_1.rst
part_place_1,1130053,subarray_corr N_LANES=2,placement,0.201,0.000,-0.582,0,not run,490704,28684,0.483,part_place_1.rst
