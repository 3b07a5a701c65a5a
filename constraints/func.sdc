# fec_slice functional mode

# DSP clock
create_clock -name dsp_clk -period 941 [get_ports dsp_clk]
set_clock_uncertainty -setup 28 [get_clocks dsp_clk]
set_clock_uncertainty -hold 8 [get_clocks dsp_clk]

# Ring clock
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 120 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Mode
# Hold scan_en low, because the functional mode never shifts.
set_case_analysis 0 [get_ports scan_en]

# Variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# Derate the SRAMs by 10%, because their Liberty view is typical only.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {dsp_clk ring_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 3 [all_outputs]

# Budgets against the mean register clock arrival
source /opt/signoff/sdc.tcl
set dsp_outside [at_mean_arrival dsp_clk]
set ring_outside [at_mean_arrival ring_clk]

# Demapper bus
set_input_delay {*}$dsp_outside -max 376 [get_ports dm_*]
set_input_delay {*}$dsp_outside -min 0 [get_ports dm_*]

# Row output
set_output_delay {*}$dsp_outside -max 423 [get_ports out_*]
set_output_delay {*}$dsp_outside -min 0 [get_ports out_*]

# Register ring
set_input_delay {*}$ring_outside -max 2000 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 2000 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]

# Scan chain ends
# Give the chain ends 300 ps, about a third of the DSP period. They only shift
# in the scan mode, but the same flops are timed here.
set dsp_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set dsp_chain_ends [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
  scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$dsp_outside -max 300 $dsp_chains
set_input_delay {*}$dsp_outside -min 0 $dsp_chains
set_output_delay {*}$dsp_outside -max 300 $dsp_chain_ends
set_output_delay {*}$dsp_outside -min 0 $dsp_chain_ends
set_input_delay {*}$ring_outside -max 300 [get_ports {scan_in[15]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_outside -max 300 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[15]}]

# Resets
# Bound each reset input to one period of its clock and waive its hold check,
# because it is asynchronous and enters through its own two-flop synchronizer.
set_max_delay -ignore_clock_latency -from [get_ports dsp_rst_n] 941
set_false_path -hold -from [get_ports dsp_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] 4000
set_false_path -hold -from [get_ports ring_rst_n]

# Crossings
# Bound every crossing to one period of the receiving clock and waive its hold
# check. The clocks are asynchronous, and each crossing is a synchronizer or a
# held word that is captured only after its request has been synchronized.
set_max_delay -ignore_clock_latency -from [get_clocks dsp_clk] -to [get_clocks ring_clk] 4000
set_false_path -hold -from [get_clocks dsp_clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks dsp_clk] 941
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks dsp_clk]
