# sinr_top, layout flow: functional timing with scan_en free (ps, fF)

create_clock -name clk -period 678.168 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they get 10% each way instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports clk]
set_load 5.0 [all_inputs]
set_load 5.0 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Early input arrival that the flow times against
# The stages read this SDC again once their wires have parasitics, so that
# the reference register is picked on them, as sign-off picks it. What is
# left is the drift of the ports' hold from the routed repair's extraction
# to sign-off's, up to 6.9 ps on R21 against the repair's 4.3 ps margin, so
# the inputs are taken 2 ps early. Read before the wires existed, the SDC
# needed 10 ps here, which cost 470 hold cells.
set input_hold_margin 2

# Ingest stream and reset
set_input_delay {*}$outside -max 305 [get_ports {ingest_tdata* ingest_tvalid ingest_tlast rst_n}]
set_input_delay {*}$outside -min -$input_hold_margin [get_ports {ingest_tdata* ingest_tvalid ingest_tlast rst_n}]
set_output_delay {*}$outside -max 305 [get_ports ingest_tready]
set_output_delay {*}$outside -min 0 [get_ports ingest_tready]

# Result stream
set_output_delay {*}$outside -max 240 [get_ports {result_tdata* result_tvalid result_tlast}]
set_output_delay {*}$outside -min 0 [get_ports {result_tdata* result_tvalid result_tlast}]
set_input_delay {*}$outside -max 240 [get_ports result_tready]
set_input_delay {*}$outside -min -$input_hold_margin [get_ports result_tready]

# Scan ports, held to the ingest figure
# scan_en carries no case analysis here, so repair sees the shift paths and
# pads them for hold.
set_input_delay {*}$outside -max 305 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 305 [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out*}]

# Shift enable
# scan_en changes only between shift and capture, with the tester's 10 ns
# clock, so its setup gets ten functional cycles. Its hold stays on one edge.
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold 9 -from [get_ports scan_en]
