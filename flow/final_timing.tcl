# Timing of a routed level at one corner on the wires that the final stage
# extracted: setup and hold of the flow's constraints, for the stage gate.
# Each corner gets a session of its own, as in sign-off: a session with both
# corners loaded would take the parasitics into one of them only.

set corner $::env(CORNER)
if {$corner ni {SS FF}} {
    error "corner $corner: the routed levels are timed at SS and FF"
}
set spef [file rootname $::env(STAGE_IN)].spef
foreach path [concat $::env(LIBS_$corner) $::env(MACRO_LIBS_$corner) $::env(STAGE_IN) $spef $::env(FLOW_SDC)] {
    if {![file exists $path]} {
        error "missing $path"
    }
}

foreach lib [concat $::env(LIBS_$corner) $::env(MACRO_LIBS_$corner)] {
    read_liberty $lib
}
read_db $::env(STAGE_IN)
read_spef $spef

# The constraints are read on the extracted wires, so that the port budgets'
# reference register is picked on them, as sign-off picks it.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew}
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew}

# Figures for the stage gate, in the stage logs' words
set figures [list \
    "corners: $corner" \
    "parasitics: $spef" \
    [format "worst slack max %.2f" [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
    [format "worst slack min %.2f" [sta::time_sta_ui [sta::worst_slack_cmd min]]] \
    [format "tns max %.2f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] \
    [format "tns min %.2f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]]
set handle [open $::env(STAGE_OUT).tmp w]
puts $handle "# Timing of the routed $::env(LEVEL) at $corner, written by flow/final_timing.tcl"
foreach line $figures {
    puts $line
    puts $handle $line
}
close $handle
file rename -force $::env(STAGE_OUT).tmp $::env(STAGE_OUT)
