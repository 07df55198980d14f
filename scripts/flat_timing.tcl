# Flat timing of the top through the tiles' own netlists, one corner a session

set corner $::env(CORNER)
set report_dir $::env(REPORT_DIR)
set failures 0

proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

proc need {path} {
    if {![file exists $path]} {
        puts "FAIL missing $path"
        exit 1
    }
}

# Libraries of the corner and the SRAMs' one view
foreach lib [concat $::env(LIBS_$corner) $::env(SRAM_LIBS)] {
    need $lib
    read_liberty $lib
}

# Flat: the tile's netlist inside the top's, or the tile as a Liberty block
set flat [expr {$::env(TILE_LIB) eq ""}]
need $::env(TOP_NETLIST)
if {$flat} {
    need $::env(TILE_NETLIST)
    read_verilog $::env(TILE_NETLIST)
} else {
    need $::env(TILE_LIB)
    read_liberty $::env(TILE_LIB)
}
read_verilog $::env(TOP_NETLIST)
link_design sinr_top

need $::env(TOP_SDC)
read_sdc $::env(TOP_SDC)

# Parasitics: extracted where the levels are routed, else none
set tiles {}
foreach cell [get_cells u_tile*] {
    lappend tiles [get_full_name $cell]
}
set tiles [lsort -dictionary $tiles]
if {[llength $tiles] != 8} {
    fail "[llength $tiles] tile instances, not 8"
}
if {$::env(TOP_SPEF) ne ""} {
    need $::env(TOP_SPEF)
    read_spef $::env(TOP_SPEF)
    if {$flat} {
        need $::env(TILE_SPEF)
        foreach tile $tiles {
            read_spef -path $tile $::env(TILE_SPEF)
        }
    }
    set parasitics "extracted ($::env(TOP_SPEF), $::env(TILE_SPEF))"
} else {
    set parasitics "none: placed netlists, so wire delays are not counted"
}
if {$::env(CLOCK_TREE) eq "1"} {
    set_propagated_clock [all_clocks]
    set clocks "propagated through the tree"
} else {
    set clocks "ideal, no tree yet"
}
puts "corner $corner, [expr {$flat ? {flat} : {tiles as Liberty blocks}}], parasitics $parasitics, clocks $clocks"

proc vt_of {master} {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
        return [dict get {SL SLVT L LVT R RVT} $flavour]
    }
    return macro
}

# Slack, logic depth and each cell's Vt of one path
proc describe_path {path_end} {
    set cells {}
    set previous ""
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set inst [get_cells -of_objects $pin]
        set name [get_full_name $inst]
        if {$name ne $previous} {
            lappend cells [list $name [get_property $inst ref_name]]
            set previous $name
        }
    }
    # The launching flop and the capturing one are not logic
    set depth [expr {[llength $cells] - 2}]
    return [list [get_property $path_end slack] $depth $cells]
}

# Loads of a tile output's net in the top, ports included
proc outside_loads {pin} {
    set net [get_nets -of_objects $pin]
    set loads [llength [get_ports -quiet -of_objects $net]]
    foreach other [get_pins -of_objects $net] {
        if {[get_property $other direction] eq "input"} {
            incr loads
        }
    }
    return $loads
}

proc slack_text {slack} {
    if {$slack eq "" || $slack eq "INF"} {
        return "-"
    }
    return [format %.1f $slack]
}

# Accumulator loops: paths that start and end at acc_re or acc_im of one tile
if {$flat && $corner eq "SS"} {
    set loop_report [open $report_dir/accumulator_loops_SS.txt w]
    puts $loop_report "Accumulator loops at SS, worst path to each of the 20 worst endpoints per tile ($parasitics; clocks $clocks)"
    foreach tile $tiles {
        set registers [concat [get_cells $tile/*acc_re*] [get_cells $tile/*acc_im*]]
        if {[llength $registers] == 0} {
            fail "$tile has no acc_re or acc_im registers"
            continue
        }
        set paths [find_timing_paths -from $registers -to $registers -path_delay max \
            -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
        if {[llength $paths] < 20} {
            fail "$tile: [llength $paths] accumulator-loop paths found, not 20"
        }
        puts $loop_report "\n$tile ([llength $registers] registers)"
        set worst ""
        set rank 0
        foreach path_end $paths {
            incr rank
            lassign [describe_path $path_end] slack depth cells
            if {$worst eq ""} {
                set worst $slack
            }
            set start [get_full_name [get_property [get_property $path_end startpoint] instance]]
            set end [get_full_name [get_property [get_property $path_end endpoint] instance]]
            puts $loop_report [format "%2d  slack %7.1f ps  depth %2d  %s -> %s" $rank $slack $depth $start $end]
            set vts {}
            foreach cell $cells {
                lassign $cell name master
                lappend vts "$master ([vt_of $master])"
            }
            puts $loop_report "    [join $vts {, }]"
            if {$slack < 0} {
                fail "$tile accumulator loop $start -> $end: slack [slack_text $slack] ps"
            }
        }
        puts [format "accumulator loop %-8s worst slack %7s ps over %d paths" $tile [slack_text $worst] [llength $paths]]
    }
    close $loop_report
}

# Paths across each tile's pins: op_* in, res_* out
set checks [expr {$corner eq "SS" ? {max min} : {min}}]
set pin_report [open $report_dir/tile_pins_${corner}_[expr {$flat ? {flat} : {block}}].txt w]
puts $pin_report "# tile pin check slack_ps ([expr {$flat ? {flat} : {block}}], $corner, $parasitics, clocks $clocks)"
foreach tile $tiles {
    foreach check $checks {
        foreach group {op_* res_*} {
            set pins [get_pins $tile/$group]
            if {[llength $pins] == 0} {
                fail "$tile has no $group pins"
                continue
            }
            set worst ""
            set unconstrained 0
            set unloaded 0
            foreach pin $pins {
                # A Liberty block ends op_ paths at its pins
                if {!$flat && $group eq "op_*"} {
                    set path_end [find_timing_paths -to $pin -path_delay $check -group_path_count 1]
                } else {
                    set path_end [find_timing_paths -through $pin -path_delay $check -group_path_count 1]
                }
                if {[llength $path_end] == 0} {
                    if {$group eq "res_*" && [outside_loads $pin] == 0} {
                        incr unloaded
                        puts $pin_report "[get_full_name $pin] $check unloaded"
                    } else {
                        incr unconstrained
                        puts $pin_report "[get_full_name $pin] $check -"
                    }
                    continue
                }
                set slack [get_property $path_end slack]
                puts $pin_report "[get_full_name $pin] $check [format %.1f $slack]"
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
                if {$slack < 0} {
                    fail "$tile [get_full_name $pin] [expr {$check eq {max} ? {setup} : {hold}}] at $corner: slack [slack_text $slack] ps"
                }
            }
            if {$unconstrained} {
                fail "$tile: $unconstrained of [llength $pins] $group pins have no timed path ($check)"
            }
            set note [expr {$unloaded ? ", $unloaded drive nothing in the top" : ""}]
            puts [format "%-8s %-5s %-5s at %s worst slack %7s ps over %d pins%s" $tile $group \
                [expr {$check eq {max} ? {setup} : {hold}}] $corner [slack_text $worst] [llength $pins] $note]
        }
    }
}
close $pin_report

# Block against flat on the same pins, once both sessions of the corner have run
set flat_file $report_dir/tile_pins_${corner}_flat.txt
if {!$flat && [file exists $flat_file]} {
    set flat_slack {}
    set handle [open $flat_file]
    foreach line [split [read $handle] "\n"] {
        if {[llength $line] == 3 && ![string match #* $line]} {
            dict set flat_slack "[lindex $line 0] [lindex $line 1]" [lindex $line 2]
        }
    }
    close $handle
    set handle [open $report_dir/tile_pins_${corner}_block.txt]
    set widest {}
    foreach line [split [read $handle] "\n"] {
        if {[llength $line] != 3 || [string match #* $line]} {
            continue
        }
        lassign $line pin check block
        set key "$pin $check"
        if {![dict exists $flat_slack $key]} {
            fail "$pin $check is in the block report only"
            continue
        }
        set other [dict get $flat_slack $key]
        if {![string is double -strict $block] || ![string is double -strict $other]} {
            continue
        }
        regexp {^([^/]+)/(op|res)_} $pin -> tile group
        set difference [expr {$other - $block}]
        set group_key "$tile $group $check"
        if {![dict exists $widest $group_key] || abs($difference) > abs([lindex [dict get $widest $group_key] 0])} {
            dict set widest $group_key [list $difference $pin $block $other]
        }
    }
    close $handle
    dict for {group_key entry} $widest {
        lassign $group_key tile group check
        lassign $entry difference pin block other
        puts [format "%-8s %-3s %-5s at %s flat minus block up to %+6.1f ps (%s: block %s, flat %s)" \
            $tile $group [expr {$check eq {max} ? {setup} : {hold}}] $corner $difference $pin $block $other]
    }
} elseif {!$flat} {
    fail "no flat report at $corner to compare with ($flat_file)"
}

if {$failures} {
    puts "FAIL flat timing at $corner: $failures"
    exit 1
}
puts "PASS timing at $corner"
