# sinr_tile, layout flow: functional timing with scan_en free (ps, fF)

create_clock -name clk -period 678.168 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports clk]
set_load 5.0 [all_inputs]
set_load 5.0 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Operand ports
# The feeder's launch registers sit at the tile's pins. The minimum is their
# fast clock-to-output (33 ps) less the 5 ps that the tile keeps for hold.
set_input_delay {*}$outside -max 110 [get_ports {op_*}]
set_input_delay {*}$outside -min 28 [get_ports {op_*}]

# Reset and scan inputs from the top's register stages
# scan_en carries no case analysis here, so repair sees the shift paths and
# pads them for hold. Their setup is met at the functional period too.
set_input_delay {*}$outside -max 150 [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$outside -min 28 [get_ports {rst_n scan_en scan_in*}]

# Result ports, captured by the top's registers in front of the tile
set_output_delay {*}$outside -max 150 [get_ports {res_* scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {res_* scan_out*}]

# Shift enable
# scan_en changes only between shift and capture, with the tester's 10 ns
# clock, so its setup gets ten functional cycles. Its hold stays on one edge.
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold 9 -from [get_ports scan_en]
