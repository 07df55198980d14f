# Checks of the routed level, then the final database, DEF and netlist

source flow/open.tcl
source $::env(BACKEND_TCL)
set stage [file rootname $::env(STAGE_OUT)]

# Rows must be full, so a gap is filled here if a late step left one
filler_placement $fill_cells
global_connect
check_placement

# Router rules, wiring and antennas
drt::check_drc -output_file $stage.drc.rpt
set handle [open $stage.drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $handle]]
close $handle
set wiring_faults [check_wiring]
set antenna_count [check_antennas -report_file $stage.antenna.rpt]
puts "final: $violations router violations, $wiring_faults wiring faults, $antenna_count antenna violations"
if {$violations || $wiring_faults || $antenna_count} {
    error "the routed $::env(LEVEL) is not clean"
}

# Outputs, written ahead of extraction, which drops the router's patches
write_db $::env(STAGE_OUT)
write_def $stage.def
write_verilog $stage.v

# Timing at SS on extracted wires, for the run record
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_clock_skew -setup

