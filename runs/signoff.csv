name,figure,value
readout_slice,bench_row_cycles,1024
readout_slice,bench_row_latency_cycles,21
readout_slice,cell_area_um2,6118.64
readout_slice,core_area_um2,65751.8
readout_slice,die_area_um2,67963.4
readout_slice,excepted_endpoints,70254
readout_slice,exceptions,38
readout_slice,hold_slack_ns,0.005361
readout_slice,max_delays_ns,59.4705
readout_slice,period_ns,0.941176
readout_slice,power_mw,98.3695
readout_slice,setup_slack_ns,0.06202
readout_slice,synth_cells,33043
readout_slice,timed_endpoints,78399
readout_slice,wire_length_um,493174
readout_slice_1200,bench_row_cycles,1024
readout_slice_1200,bench_row_latency_cycles,21
readout_slice_1200,cell_area_um2,6244.61
readout_slice_1200,core_area_um2,65751.8
readout_slice_1200,die_area_um2,67963.4
readout_slice_1200,excepted_endpoints,71096
readout_slice_1200,exceptions,38
readout_slice_1200,hold_slack_ns,0.012193
readout_slice_1200,max_delays_ns,58.5
readout_slice_1200,period_ns,0.833333
readout_slice_1200,power_mw,109.822
readout_slice_1200,setup_slack_ns,0.061025
readout_slice_1200,synth_cells,33355
readout_slice_1200,timed_endpoints,78991
readout_slice_1200,wire_length_um,502925
readout_slice_eco,bench_row_cycles,1024
readout_slice_eco,bench_row_latency_cycles,21
readout_slice_eco,cell_area_um2,6198.18
readout_slice_eco,core_area_um2,65751.8
readout_slice_eco,die_area_um2,67963.4
readout_slice_eco,excepted_endpoints,71096
readout_slice_eco,exceptions,38
readout_slice_eco,hold_slack_ns,0.005363
readout_slice_eco,max_delays_ns,59.4705
readout_slice_eco,period_ns,0.941176
readout_slice_eco,power_mw,98.3804
readout_slice_eco,setup_slack_ns,0.063159
readout_slice_eco,synth_cells,33410
readout_slice_eco,timed_endpoints,78991
readout_slice_eco,wire_length_um,517196
readout_slice_lp,bench_row_cycles,1024
readout_slice_lp,bench_row_latency_cycles,21
readout_slice_lp,cell_area_um2,6694.64
readout_slice_lp,core_area_um2,65751.8
readout_slice_lp,die_area_um2,67963.4
readout_slice_lp,excepted_endpoints,21007
readout_slice_lp,exceptions,50
readout_slice_lp,hold_slack_ns,0.012741
readout_slice_lp,max_delays_ns,59.4705
readout_slice_lp,period_ns,0.941176
readout_slice_lp,power_mw,58.9993
readout_slice_lp,setup_slack_ns,0.068129
readout_slice_lp,synth_cells,33388
readout_slice_lp,timed_endpoints,79121
readout_slice_lp,wire_length_um,515297
readout_slice_spare,bench_row_cycles,1024
readout_slice_spare,bench_row_latency_cycles,21
readout_slice_spare,cell_area_um2,7387.5
readout_slice_spare,core_area_um2,65751.8
readout_slice_spare,die_area_um2,67963.4
readout_slice_spare,excepted_endpoints,22870
readout_slice_spare,exceptions,58
readout_slice_spare,hold_slack_ns,0.009584
readout_slice_spare,max_delays_ns,75.9705
readout_slice_spare,period_ns,0.941176
readout_slice_spare,power_mw,59.3693
readout_slice_spare,setup_slack_ns,0.045182
readout_slice_spare,synth_cells,36798
readout_slice_spare,timed_endpoints,83596
readout_slice_spare,wire_length_um,526686
