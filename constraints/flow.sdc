# fec_slice flow constraints

source constraints/func.sdc

# Scan enable
# Leave scan_en free in the flow, because an ICG whose SE is held passes no
# clock edge in the timer and the shift paths behind it would get no hold repair.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$dsp_outside -max 300 [get_ports scan_en]
set_input_delay {*}$dsp_outside -min 0 [get_ports scan_en]
# Give scan_en ten DSP periods to settle, because the tester switches it on
# its 10 ns shift clock. Its paths to ring flops are crossings and keep their
# bound.
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold 9 -from [get_ports scan_en]

# Reset inputs
# Clock the reset inputs too, so that the flow's setup check counts their
# first synchronizer stages as constrained. The bounds from func.sdc still
# decide their timing.
set_input_delay {*}$dsp_outside 0 [get_ports dsp_rst_n]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]
