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

# Delay from the launching flop's output to the capturing flop's input
proc data_delay {path_end} {
    set points [get_property $path_end points]
    return [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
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

# Accumulator loops: the 20 worst paths that start and end at acc_re or acc_im
# of one tile, several to an endpoint where they are among the worst. They
# come last because the OCV check below takes the derates off.
if {$flat && $corner eq "SS"} {
    set loop_lines {}
    set loop_summary {}
    set loop_ends {}
    foreach tile $tiles {
        set registers [concat [get_cells $tile/*acc_re*] [get_cells $tile/*acc_im*]]
        if {[llength $registers] == 0} {
            fail "$tile has no acc_re or acc_im registers"
            continue
        }
        set paths [find_timing_paths -from $registers -to $registers -path_delay max \
            -group_path_count 20 -endpoint_path_count 20 -unique_paths_to_endpoint -sort_by_slack]
        if {[llength $paths] < 20} {
            fail "$tile: [llength $paths] accumulator-loop paths found, not 20"
        }
        lappend loop_lines "" "$tile ([llength $registers] registers)"
        set rank 0
        set depths {}
        set slacks {}
        set vt_of_cell {}
        foreach path_end $paths {
            incr rank
            lassign [describe_path $path_end] slack depth cells
            lappend depths $depth
            lappend slacks $slack
            set start [get_full_name [get_property [get_property $path_end startpoint] instance]]
            set end [get_full_name [get_property [get_property $path_end endpoint] instance]]
            lappend loop_lines [format "%2d  slack %7.1f ps  depth %2d  %s -> %s" $rank $slack $depth $start $end]
            set vts {}
            foreach cell $cells {
                lassign $cell name master
                lappend vts "$master ([vt_of $master])"
                dict set vt_of_cell $name [vt_of $master]
            }
            lappend loop_lines "    [join $vts {, }]"
            if {$slack < 0} {
                fail "$tile accumulator loop $start -> $end: slack [slack_text $slack] ps"
            }
        }
        if {$rank == 0} {
            continue
        }
        lappend loop_ends [list $tile [lindex $paths 0]]

        set depths [lsort -integer $depths]
        set mix [dict create SLVT 0 LVT 0 RVT 0 macro 0]
        dict for {name vt} $vt_of_cell {
            dict incr mix $vt
        }
        dict set loop_summary $tile [list [lindex $slacks 0] [lindex $slacks end] \
            "[lindex $depths 0]-[lindex $depths end]" [dict size $vt_of_cell] [dict get $mix SLVT] [dict get $mix LVT] \
            [expr {[dict get $mix RVT] + [dict get $mix macro]}]]
    }

    # OCV: the SDC's late derate must show on the worst loop path of each tile.
    # Its data delay is taken again with the derates off, through the same pins.
    set ocv_late 1.05
    set ocv_tolerance 0.002
    set delays {}
    set ratios {}
    foreach entry $loop_ends {
        lassign $entry tile path_end
        set through {}
        foreach point [lrange [get_property $path_end points] 0 end-1] {
            lappend through -through [get_property $point pin]
        }
        dict set delays $tile [list [data_delay $path_end] [get_property $path_end startpoint] \
            [get_property $path_end endpoint] $through]
    }
    unset_timing_derate
    dict for {tile entry} $delays {
        lassign $entry derated start end through
        set plain [data_delay [find_timing_paths -from $start -to $end {*}$through -path_delay max -group_path_count 1]]
        set ratio [expr {$derated / $plain}]
        dict set ratios $tile $ratio
        if {abs($ratio - $ocv_late) > $ocv_tolerance} {
            fail [format "OCV: %s worst loop path takes %.3f times its data delay without derates (%.1f against %.1f ps), not %.2f" \
                $tile $ratio $derated $plain $ocv_late]
        }
    }

    set loop_report [open $report_dir/accumulator_loops_SS.txt w]
    puts $loop_report "Accumulator loops at SS, the 20 worst paths per tile, several to an endpoint where they are among the worst"
    puts $loop_report "Parasitics $parasitics; clocks $clocks"
    if {[dict size $ratios] == 0} {
        fail "no accumulator-loop path to check OCV on"
        puts $loop_report "OCV not checked: no accumulator-loop path"
    } else {
        set lowest [tcl::mathfunc::min {*}[dict values $ratios]]
        set highest [tcl::mathfunc::max {*}[dict values $ratios]]
        set verdict [expr {max(abs($lowest - $ocv_late), abs($highest - $ocv_late)) <= $ocv_tolerance ? "in effect" : "NOT in effect"}]
        puts $loop_report [format "OCV of %s %s: the worst loop path of each tile takes %.3f to %.3f times its data delay without derates" \
            $::env(TOP_SDC) $verdict $lowest $highest]
    }
    puts $loop_report "Depth counts the cells between the launching and the capturing flop, and slack is in ps. Two paths to one"
    puts $loop_report "endpoint differ in at least one pin, so they can pass the same cells (a full adder's SN from CI directly or through CON)."
    foreach line $loop_lines {
        puts $loop_report $line
    }
    puts $loop_report "\nSummary (cells: every cell on the 20 paths once, flops included)\n"
    puts $loop_report [format "%-8s %7s %7s %6s %6s %5s %5s %6s %6s" tile worst 20th depth cells SLVT LVT other derate]
    dict for {tile row} $loop_summary {
        lassign $row worst last depth count slvt lvt other
        puts $loop_report [format "%-8s %7.1f %7.1f %6s %6d %5d %5d %6d %6.3f" $tile $worst $last $depth $count $slvt $lvt $other \
            [dict get $ratios $tile]]
        puts [format "accumulator loop %-8s worst %7s ps, 20th %7s ps, depth %s, %d cells: %d SLVT, %d LVT, %d other, derate %.3f" \
            $tile [slack_text $worst] [slack_text $last] $depth $count $slvt $lvt $other [dict get $ratios $tile]]
    }
    close $loop_report
}

if {$failures} {
    puts "FAIL flat timing at $corner: $failures"
    exit 1
}
puts "PASS timing at $corner"
