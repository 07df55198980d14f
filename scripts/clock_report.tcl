# Clock arrivals of one level after the clock tree: skew, insertion delay, macro clock pins

# A level with a limit on its mean insertion (LATENCY_LIMIT, ps) passes a
# larger figure only while OPEN_TARGETS lists LATENCY_KEY.

set corner $::env(CORNER)
set level $::env(LEVEL)
set failures 0

set latency_limit [expr {[info exists ::env(LATENCY_LIMIT)] ? $::env(LATENCY_LIMIT) : ""}]
set inputs [concat $::env(LIBS_$corner) $::env(MACRO_LIBS) $::env(CLOCK_DB) $::env(CLOCK_SDC)]
if {$latency_limit ne ""} {
    lappend inputs $::env(OPEN_TARGETS)
}
foreach path $inputs {
    if {![file exists $path]} {
        puts "FAIL missing $path"
        exit 1
    }
}
foreach lib [concat $::env(LIBS_$corner) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $::env(CLOCK_DB)
read_sdc $::env(CLOCK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set_propagated_clock [all_clocks]

proc arrival {pin} {
    return [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}

proc mean {values} {
    if {![llength $values]} {
        return ""
    }
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Register clock pins, apart from the macros'
set registers {}
set macro_pins {}
foreach pin [all_registers -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match *_ASAP7_75t_* $master]} {
        lappend registers $pin
    } else {
        lappend macro_pins $pin
    }
}
if {![llength $registers]} {
    puts "FAIL $level: no register clock pins"
    exit 1
}

set tree_buffers [llength [get_cells -quiet clkbuf*]]
puts "$level at $corner: [llength $registers] register clock pins, [llength $macro_pins] macro clock pins, $tree_buffers tree buffers, placement parasitics"
if {$tree_buffers == 0} {
    puts "FAIL $level: no clock tree in $::env(CLOCK_DB), so the arrivals below are those of a bare clock net"
    incr failures
}

# Insertion delay and skew at the registers
set early {}
set late {}
foreach pin $registers {
    lassign [arrival $pin] minimum maximum
    lappend early $minimum
    lappend late $maximum
}
set earliest [tcl::mathfunc::min {*}$early]
set latest [tcl::mathfunc::max {*}$late]
set register_mean [mean $late]
puts [format "registers: insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
    $earliest $latest $register_mean [expr {$latest - $earliest}]]
report_clock_skew
report_clock_skew -hold

# Mean insertion against the limit: each register's arrival midway between
# its early and late figure, which takes the OCV derates out, as the port
# budgets count the mean arrival
if {$latency_limit ne ""} {
    set middle [mean [lmap minimum $early maximum $late {expr {($minimum + $maximum) / 2.0}}]]
    set figure [format "%s: mean insertion %.1f ps at %s midway between early and late, limit %s ps" \
        $level $middle $corner $latency_limit]
    if {$middle <= $latency_limit} {
        puts "insertion $figure"
    } else {
        set listed 0
        set handle [open $::env(OPEN_TARGETS)]
        foreach line [split [read $handle] "\n"] {
            if {![string match "#*" $line] && [lindex $line 0] eq $::env(LATENCY_KEY)} {
                set listed 1
            }
        }
        close $handle
        if {$listed} {
            puts "OPEN $figure, listed as $::env(LATENCY_KEY) in $::env(OPEN_TARGETS)"
        } else {
            puts "FAIL $figure, not listed in $::env(OPEN_TARGETS)"
            incr failures
        }
    }
}

# Macros against the registers that meet them: loads of their outputs and
# drivers of their inputs, also through up to four buffers or inverters
# (hold repair and long-wire repair put them in between)
proc neighbour_registers {macro} {
    set found {}
    set nets {}
    foreach pin [get_pins -of_objects $macro] {
        if {[string match */clk [get_full_name $pin]]} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
            lappend nets $net
        }
    }
    set seen [dict create]
    for {set depth 0} {$depth <= 4 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            if {[dict exists $seen [get_full_name $net]]} {
                continue
            }
            dict set seen [get_full_name $net] 1
            foreach other [get_pins -of_objects $net] {
                set inst [get_cells -of_objects $other]
                if {$inst eq $macro} {
                    continue
                }
                set master [get_property $inst ref_name]
                if {![string match *_ASAP7_75t_* $master]} {
                    continue
                }
                if {[get_property $inst is_sequential]} {
                    foreach clock_pin [get_pins -of_objects $inst -filter "is_clock==1"] {
                        lappend found $clock_pin
                    }
                } elseif {[regexp {^(CK)?(BUF|INV)|^HB} $master]} {
                    foreach pass [get_pins -of_objects $inst] {
                        set pass_net [get_nets -quiet -of_objects $pass]
                        if {$pass_net ne ""} {
                            lappend next $pass_net
                        }
                    }
                }
            }
        }
        set nets $next
    }
    return [lsort -unique $found]
}

foreach pin $macro_pins {
    set macro [get_cells -of_objects $pin]
    set master [get_property $macro ref_name]
    lassign [arrival $pin] minimum maximum
    if {[string match fakeram* $master]} {
        set around {}
        foreach neighbour [neighbour_registers $macro] {
            lappend around [lindex [arrival $neighbour] 1]
        }
        if {![llength $around]} {
            puts "FAIL [get_full_name $pin]: no register found next to the SRAM"
            incr failures
            continue
        }
        set around_mean [mean $around]
        puts [format "SRAM %-40s clk %7.1f ps, %3d registers around it at %7.1f ps mean, ahead by %6.1f ps" \
            [get_full_name $macro] $maximum [llength $around] $around_mean [expr {$around_mean - $maximum}]]
    } else {
        puts [format "block %-39s clk %7.1f ps, ahead of the top's registers by %6.1f ps" \
            [get_full_name $macro] $maximum [expr {$register_mean - $maximum}]]
    }
}

if {$failures} {
    puts "FAIL clock report of $level: $failures"
    exit 1
}
puts "PASS clock report of $level"
