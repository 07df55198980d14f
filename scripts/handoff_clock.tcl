# Clock insertion delay and port figures of the routed top at one corner, from a hand-off SDC

set corner $::env(CORNER)
set level $::env(LEVEL)

foreach lib [concat $::env(LIBS_$corner) $::env(MACRO_LIBS_$corner)] {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $level
read_spef $::env(SPEF)
read_sdc $::env(SDC)
read_spef $::env(SPEF)
sta::worst_slack_cmd max
sta::worst_slack_cmd min

proc midway {pin} {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}

# Insertion delay at the registers, midway between the early and late arrival
set registers {}
set early {}
set late {}
set middle {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
    }
    lappend registers $pin
    lappend early [get_property $pin arrival_min_rise]
    lappend late [get_property $pin arrival_max_rise]
    lappend middle [midway $pin]
}
if {![llength $registers]} {
    error "no register clock pins in $level"
}
set mean [expr {[tcl::mathop::+ {*}$middle] / [llength $middle]}]

# The insertion delay counts from the pin, without the SDC's driving cell. The
# timer puts that cell's delay on the wire to the tree's first buffer, so the
# pin's arrival is taken at that buffer's input, a few um away.
set first [get_pins -of_objects [get_nets clk] -filter "direction == input"]
if {[llength $first] != 1} {
    error "clk drives [llength $first] pins, not one buffer"
}
set pin_early [get_property $first arrival_min_rise]
set pin_late [get_property $first arrival_max_rise]
set pin_middle [expr {($pin_early + $pin_late) / 2}]

# The SDC's reference register against the mean
set handle [open $::env(SDC)]
set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} [read $handle]]]
close $handle
if {[llength $references] != 1} {
    error "$::env(SDC) names [llength $references] reference pins, not one"
}
regexp {\{([^\}]+)\}} [lindex $references 0] -> reference

# Port slews and slacks by group
proc worst {ports property side} {
    set values {}
    foreach port [get_ports $ports] {
        lappend values [get_property $port $property]
    }
    tcl::mathfunc::$side {*}$values
}
proc slews {port} {
    set pin [sta::get_port_pin $port]
    list [format %.1f [get_property $pin slew_max_rise]] [format %.1f [get_property $pin slew_max_fall]]
}
set ingest {ingest_tdata* ingest_tvalid ingest_tlast}
set result {result_tdata* result_tvalid result_tlast}

set figures [list \
    corner $corner \
    registers [llength $registers] \
    insertion_mean [format %.1f [expr {$mean - $pin_middle}]] \
    insertion_early [format %.1f [expr {[tcl::mathfunc::min {*}$early] - $pin_early}]] \
    insertion_late [format %.1f [expr {[tcl::mathfunc::max {*}$late] - $pin_late}]] \
    first_buffer [get_full_name $first] \
    driver_delay [format %.1f $pin_middle] \
    reference_pin $reference \
    reference_offset [format %.1f [expr {[midway [get_pins $reference]] - $mean}]] \
    clk_slew [lindex [slews [get_ports clk]] 0] \
    ingest_setup_slack [format %.1f [worst $ingest slack_max min]] \
    ingest_hold_slack [format %.1f [worst $ingest slack_min min]] \
    result_setup_slack [format %.1f [worst $result slack_max min]] \
    result_hold_slack [format %.1f [worst $result slack_min min]]]
set handle [open $::env(OUT) w]
foreach {key value} $figures {
    puts $handle "$key $value"
    puts "$key $value"
}

# Rise and fall slew at each stream input, where its Liberty arcs are read
foreach port [get_ports $ingest] {
    puts $handle "slew [get_full_name $port] [join [slews $port]]"
}
close $handle
