# Global route, repair on its parasitics, antennas, fillers, detailed route

source flow/open_corners.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(LAYOUT_DONT_USE)
source $::env(BACKEND_TCL)
source $::env(HOLD_REPAIR_TCL)
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $clock_layers
set stage [file rootname $::env(STAGE_OUT)]

# Global route
# Any overflow left stops the stage, because -allow_congestion is not given.
set_global_routing_layer_adjustment $::env(MIN_LAYER)-$::env(MAX_LAYER) $route_layer_adjustment
global_route -congestion_report_file $stage.congestion.rpt -verbose

# Repair on global-route parasitics, each followed by legalization and an
# incremental route of the nets that moved
estimate_parasitics -global_routing

# A level may pick its port budgets' reference register again on these wires
if {[info exists sdc_on_global_route] && $sdc_on_global_route} {
    read_sdc $::env(FLOW_SDC)
}
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -hold_margin $hold_margin
if {![info exists hold_repair_options]} {
    set hold_repair_options {}
}
if {[info exists hold_cells]} {
    unset_dont_use $hold_cells
}
repair_hold $setup_margin $hold_margin $hold_repair_options
if {[info exists hold_cells]} {
    set_dont_use $hold_cells
}
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement
write_db $stage.global.odb

# Timing at global route
estimate_parasitics -global_routing
report_design_area
foreach corner {SS FF} {
    report_checks -path_delay min_max -scenes $corner -format slack_only
}
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew}
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew}
report_check_types -max_slew -max_capacitance -max_fanout -violators
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts "global route: setup [format %.2f $setup_slack] ps, hold [format %.2f $hold_slack] ps"

# Detailed routing is not started on a placement that misses timing by more
# than the router will give back.
if {$setup_slack < $route_least_setup || $hold_slack < $route_least_hold} {
    error "timing at global route misses the start limits ($route_least_setup ps setup, $route_least_hold ps hold)"
}

# Antennas
set antenna_count [check_antennas -report_file $stage.antenna.rpt]
if {$antenna_count > 0} {
    if {$antenna_diode eq ""} {
        error "$antenna_count antenna violations and no diode cell to repair them"
    }
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    check_antennas
}

# Fillers go in before detailed routing, so that the router sees their
# shapes and no filler lands beside a finished wire.
filler_placement $fill_cells
global_connect
check_placement

# Detailed route
# Violations left here are counted again, and stop the flow, in the final stage.
detailed_route -output_drc $stage.drc.rpt -verbose 1
set handle [open $stage.drc.rpt]
puts "detailed route: [regexp -all -line {^\s*violation type} [read $handle]] violations"
close $handle

# A level's backend settings may add a repair on the routed wires
if {[llength [info procs after_detailed_route]]} {
    after_detailed_route
}

source flow/save.tcl
