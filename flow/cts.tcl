# Clock tree, then setup and hold repair with SS and FF loaded

source flow/open_corners.tcl
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(LAYOUT_DONT_USE)
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER)
source $::env(BACKEND_TCL)
source $::env(HOLD_REPAIR_TCL)

# Cells that drive nothing
# The scan stitch takes scan_out off the buffers that tied it low in the RTL,
# and leaves them on a dangling net named like the port, which sign-off then
# reads as a second driver of scan_out. They go here, with the ties behind them.
source flow/unloaded.tcl
remove_unloaded_cells

# The platform's clock wire estimate is an average over layers (51 ohm/um),
# while the tree's long wires go on M5 (19 ohm/um).
set_wire_rc -clock -layer M5

# Tree
# A level's backend settings may define steps of its own around the tree and
# around hold repair; the tile defines none.
if {[llength [info procs before_clock_tree]]} {
    before_clock_tree
}
if {![info exists cts_options]} {
    set cts_options {}
}
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -max_skew $cts_max_skew \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter {*}$cts_options
if {[llength [info procs after_clock_tree]]} {
    after_clock_tree
}
repair_clock_nets
estimate_parasitics -placement
report_cts
report_clock_skew -setup
report_clock_skew -hold

# Spare flops join the tree free, and are kept from repair once it is built,
# so that they stay SDFHx1 in the spare pool
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# Port budgets now count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# Repair
repair_design
repair_timing -setup -setup_margin $setup_margin -hold_margin $hold_margin
if {[llength [info procs before_hold_repair]]} {
    before_hold_repair
}
if {![info exists hold_repair_options]} {
    set hold_repair_options {}
}
# Tree database before hold repair, for the hold tables
write_db [file rootname $::env(STAGE_OUT)].tree.odb

if {[info exists hold_cells]} {
    unset_dont_use $hold_cells
}
repair_hold $setup_margin $hold_margin $hold_repair_options
if {[info exists hold_cells]} {
    set_dont_use $hold_cells
}
if {[llength [info procs after_hold_repair]]} {
    after_hold_repair
}
detailed_placement
optimize_mirroring
check_placement

# Results
estimate_parasitics -placement
report_design_area
report_clock_skew -setup
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew}
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew}
foreach corner {SS FF} {
    report_checks -path_delay min_max -scenes $corner -format slack_only
}
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

source flow/save.tcl
