name,figure,value
fec_slice,cell_area_um2,12688.3
fec_slice,core_area_um2,67217.4
fec_slice,die_area_um2,69616.7
fec_slice,excepted_endpoints,632
fec_slice,exceptions,18
fec_slice,hold_slack_ns,-0.016687
fec_slice,max_delays_ns,14.941
fec_slice,period_ns,0.941
fec_slice,power_mw,143.042
fec_slice,setup_slack_ns,0.02499
fec_slice,synth_cells,64013
fec_slice,timed_endpoints,75930
