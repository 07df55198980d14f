# Hold paths of one database at FF, one row per endpoint, for the hold tables

set corner $::env(HOLD_CORNER)
set parasitics $::env(HOLD_PARASITICS)
set limit $::env(HOLD_SLACK_LIMIT)

# Both corners are loaded as in the layout stages, since the router's
# timing-driven global route depends on them.
foreach path [concat $::env(LIBS_SS) $::env(MACRO_LIBS_SS) $::env(LIBS_FF) $::env(MACRO_LIBS_FF) $::env(HOLD_DB) $::env(FLOW_SDC)] {
    if {![file exists $path]} {
        puts "FAIL missing $path"
        exit 1
    }
}
set ::env(STAGE_IN) $::env(HOLD_DB)
source flow/open_corners.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
source $::env(BACKEND_TCL)

# Parasitics as the stage saw them, or extracted
switch -glob -- $parasitics {
    placement {
        estimate_parasitics -placement
    }
    global_routing {
        set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $clock_layers
        set_global_routing_layer_adjustment $::env(MIN_LAYER)-$::env(MAX_LAYER) $route_layer_adjustment
        global_route -allow_congestion
        estimate_parasitics -global_routing
    }
    *.spef {
        if {![file exists $parasitics]} {
            puts "FAIL missing $parasitics"
            exit 1
        }
        read_spef -corner $corner $parasitics
    }
    default {
        puts "FAIL unknown parasitics $parasitics"
        exit 1
    }
}
set_propagated_clock [all_clocks]

proc instance_of {pin} {
    return [file dirname [get_full_name $pin]]
}

proc master_of {pin} {
    return [get_property [get_cells -of_objects $pin] ref_name]
}

proc ps {seconds} {
    return [format %.2f [expr {$seconds * 1e12}]]
}

# Clock path from the root to a register's clock pin, as pin names, and
# the gate that it passes last
proc clock_path {pins} {
    set names {}
    set gate ungated
    foreach pin [lreverse $pins] {
        lappend names [get_full_name $pin]
        if {[string match */GCLK [get_full_name $pin]] && [string match ICG* [master_of $pin]]} {
            set gate [instance_of $pin]
        }
    }
    return [list $names $gate]
}

proc arrival {pin_name edge} {
    sta::redirect_string_begin
    report_arrival -scene $::corner -digits 3 [get_pins $pin_name]
    set text [sta::redirect_string_end]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at $pin_name: $text"
    }
    return [expr {$edge eq "min" ? $early : $late}]
}

set output [open $::env(HOLD_OUT) w]
puts $output "endpoint,startpoint,slack_ps,launch_gate,capture_gate,common_pin,launch_unshared_ps,capture_unshared_ps,ocv_ps,crpr_ps,capture_latency_ps,hold_cells"

set rows 0
set ends [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000000 -endpoint_path_count 1 -slack_max $limit]
foreach end $ends {
    set data_pins [[$end path] pins]
    set endpoint [get_full_name [$end pin]]
    set startpoint [get_full_name [$end startpoint]]

    # Data path and launch clock path
    set launch_pins {}
    set data {}
    set in_clock 0
    foreach pin $data_pins {
        if {!$in_clock && [get_full_name $pin] eq $startpoint && [llength $data]} {
            set in_clock 1
        }
        if {$in_clock} {
            lappend launch_pins $pin
        } else {
            lappend data $pin
        }
    }
    set hold_cells 0
    foreach pin $data {
        if {[regexp {^hold[0-9]+/Y$} [get_full_name $pin]]} {
            incr hold_cells
        }
    }

    # A register's path starts at its output, a macro's at its clock pin,
    # and a port's has no launch clock path
    if {[llength $launch_pins] > 1 && [instance_of [lindex $launch_pins 0]] eq [instance_of [lindex $launch_pins 1]]} {
        set launch_pins [lrange $launch_pins 1 end]
    } elseif {[llength $launch_pins] == 1} {
        set launch_pins {}
    }
    lassign [clock_path $launch_pins] launch_path launch_gate
    lassign [clock_path [[$end target_clk_path] pins]] capture_path capture_gate
    if {![llength $launch_path]} {
        set launch_gate port
    }

    # Deepest pin that both clock paths pass, and what each adds below it
    set common ""
    foreach a $launch_path b $capture_path {
        if {$a ne $b} {
            break
        }
        set common $a
    }
    set launch_unshared 0.0
    set capture_unshared 0.0
    if {$common ne ""} {
        set launch_unshared [expr {[arrival [lindex $launch_path end] min] - [arrival $common min]}]
        set capture_unshared [expr {[arrival [lindex $capture_path end] max] - [arrival $common max]}]
    }

    # Arrivals come in ps, path figures in seconds. Derates of 0.95 early and
    # 1.05 late on the unshared clock paths
    set ocv [expr {$launch_unshared * 0.05 / 0.95 + $capture_unshared * 0.05 / 1.05}]
    puts $output [join [list $endpoint $startpoint [ps [$end slack]] $launch_gate $capture_gate $common \
        [format %.2f $launch_unshared] [format %.2f $capture_unshared] [format %.2f $ocv] [ps [$end check_crpr]] \
        [ps [$end target_clk_delay]] $hold_cells] ,]
    incr rows
}
close $output
puts "hold paths: $rows endpoints below $limit ps at $corner from $::env(HOLD_DB) with $parasitics parasitics"
