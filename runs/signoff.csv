name,figure,value
fec_slice,bench_frame_cycles,1536
fec_slice,cell_area_um2,12075.5
fec_slice,coded_throughput_gbps,45.3418
fec_slice,core_area_um2,67217.4
fec_slice,die_area_um2,69616.7
fec_slice,excepted_endpoints,632
fec_slice,exceptions,18
fec_slice,hold_slack_ns,0.00494
fec_slice,max_delays_ns,14.941
fec_slice,period_ns,0.941
fec_slice,power_mw,135.482
fec_slice,setup_slack_ns,0.034092
fec_slice,synth_cells,64013
fec_slice,timed_endpoints,76704
fec_slice,wire_length_um,673520
fec_slice_eco1,bench_frame_cycles,1536
fec_slice_eco1,cell_area_um2,12075.8
fec_slice_eco1,coded_throughput_gbps,45.3418
fec_slice_eco1,core_area_um2,67217.4
fec_slice_eco1,die_area_um2,69616.7
fec_slice_eco1,excepted_endpoints,632
fec_slice_eco1,exceptions,18
fec_slice_eco1,hold_slack_ns,0.00494
fec_slice_eco1,max_delays_ns,14.941
fec_slice_eco1,period_ns,0.941
fec_slice_eco1,power_mw,135.482
fec_slice_eco1,setup_slack_ns,0.034072
fec_slice_eco1,synth_cells,63940
fec_slice_eco1,timed_endpoints,76704
fec_slice_eco1,wire_length_um,673753
fec_slice_eco2,bench_frame_cycles,1536
fec_slice_eco2,cell_area_um2,12079.4
fec_slice_eco2,coded_throughput_gbps,45.3418
fec_slice_eco2,core_area_um2,67217.4
fec_slice_eco2,die_area_um2,69616.7
fec_slice_eco2,excepted_endpoints,636
fec_slice_eco2,exceptions,18
fec_slice_eco2,hold_slack_ns,0.00494
fec_slice_eco2,max_delays_ns,14.941
fec_slice_eco2,period_ns,0.941
fec_slice_eco2,power_mw,135.486
fec_slice_eco2,setup_slack_ns,0.027764
fec_slice_eco2,synth_cells,64014
fec_slice_eco2,timed_endpoints,76724
fec_slice_eco2,wire_length_um,674211
