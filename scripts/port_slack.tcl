# Worst slack of each port group of a routed level, setup at SS or hold at FF, one corner a session

set level $::env(LEVEL)
set corner $::env(CORNER)
set report_dir $::env(REPORT_DIR)
set failures 0
if {$corner ni {SS FF}} {
    puts "FAIL corner $corner: setup is taken at SS and hold at FF"
    exit 1
}

proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

foreach path [concat $::env(LIBS_$corner) $::env(MACRO_LIBS) $::env(PORT_DB) $::env(PORT_SDC) $::env(PORT_SPEF)] {
    if {![file exists $path]} {
        puts "FAIL missing $path"
        exit 1
    }
}

# Groups by level: name, direction, ports
set groups [dict get {
    sinr_top {
        {ingest_in input {ingest_tdata* ingest_tvalid ingest_tlast}}
        {ingest_tready output ingest_tready}
        {result_out output {result_tdata* result_tvalid result_tlast}}
        {result_tready input result_tready}
        {rst_n input rst_n}
    }
    sinr_tile {
        {op_* input op_*}
        {res_* output res_*}
        {rst_n input rst_n}
    }
} $level]

# Routed level with its extracted parasitics
foreach lib [concat $::env(LIBS_$corner) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $::env(PORT_DB)
# The SDC's port budgets hang on the tree's mean arrival, which needs the tree.
set ::clock_tree_built 1
read_sdc $::env(PORT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PORT_SPEF)

# Budgets as the SDC writes them, -max and -min in ps
proc budget {sdc direction port} {
    set found {}
    set handle [open $sdc]
    foreach line [split [read $handle] "\n"] {
        if {![regexp "^\\s*set_${direction}_delay\\s" $line]} {
            continue
        }
        if {![regexp {get_ports \{?([^\]\}]+)\}?\]} $line -> patterns]} {
            continue
        }
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern $port]} {
                set matched 1
            }
        }
        if {!$matched} {
            continue
        }
        foreach side {max min} {
            if {[regexp -- "-$side (\\S+)" $line -> value]} {
                dict set found $side $value
            }
        }
    }
    close $handle
    return $found
}

set check [expr {$corner eq "SS" ? "max" : "min"}]
set kind [expr {$check eq "max" ? "setup" : "hold"}]
set results [open $report_dir/${level}_$corner.txt w]
puts $results "# port group slack_ps worst_port timed ports budget_max budget_min ($level, $corner, $kind)"
foreach group $groups {
    lassign $group name direction patterns
    set ports [get_ports -quiet $patterns]
    if {[llength $ports] == 0} {
        fail "$level $name: no ports match $patterns"
        continue
    }
    set limits [budget $::env(PORT_SDC) $direction [get_full_name [lindex $ports 0]]]
    if {![dict exists $limits max] || ![dict exists $limits min]} {
        fail "$level $name: no ${direction} delay in $::env(PORT_SDC)"
        set limits {max - min -}
    }

    set worst ""
    set worst_port -
    set timed 0
    foreach port $ports {
        if {$direction eq "input"} {
            set path_end [find_timing_paths -from $port -path_delay $check -group_path_count 1]
        } else {
            set path_end [find_timing_paths -to $port -path_delay $check -group_path_count 1]
        }
        if {[llength $path_end] == 0} {
            continue
        }
        set slack [get_property $path_end slack]
        if {$slack eq "INF" || $slack eq ""} {
            continue
        }
        incr timed
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set worst_port [get_full_name $port]
        }
    }
    if {$timed == 0} {
        fail "$level $name: no timed $kind path over [llength $ports] ports"
        set worst -
    } elseif {$worst < 0} {
        fail [format "%s %s: %s slack %.1f ps at %s (%s)" $level $name $kind $worst $corner $worst_port]
    }
    set shown [expr {$worst eq "-" ? "-" : [format %.1f $worst]}]
    puts $results "$name $shown $worst_port $timed [llength $ports] [dict get $limits max] [dict get $limits min]"
    puts [format "%-9s %-14s %-6s %s %7s ps at %-20s %d of %d ports timed" $level $name $kind $corner $shown $worst_port \
        $timed [llength $ports]]
}
close $results

# Both corners in one table, once the setup session has run
if {$corner eq "FF"} {
    set setup_file $report_dir/${level}_SS.txt
    if {![file exists $setup_file]} {
        fail "$level: no setup report $setup_file to join"
    } else {
        set setup {}
        set handle [open $setup_file]
        foreach line [split [read $handle] "\n"] {
            if {[llength $line] == 7 && ![string match #* $line]} {
                dict set setup [lindex $line 0] $line
            }
        }
        close $handle
        set handle [open $report_dir/${level}_FF.txt]
        set table [open $report_dir/${level}.txt w]
        set heading [format "%-9s %-14s %-15s %10s %-20s %9s %-20s" level group "budget max/min" "setup SS" "worst port" \
            "hold FF" "worst port"]
        puts $table "# scripts/port_slack.tcl, $level on $::env(PORT_DB) with $::env(PORT_SPEF), mode func, propagated clocks (ps)"
        puts $table $heading
        puts $heading
        foreach line [split [read $handle] "\n"] {
            if {[llength $line] != 7 || [string match #* $line]} {
                continue
            }
            lassign $line name hold hold_port timed count maximum minimum
            if {![dict exists $setup $name]} {
                fail "$level $name: not in the setup report"
                continue
            }
            lassign [dict get $setup $name] - setup_slack setup_port
            set row [format "%-9s %-14s %-15s %10s %-20s %9s %-20s" $level $name "$maximum/$minimum" $setup_slack $setup_port \
                $hold $hold_port]
            puts $table $row
            puts $row
        }
        close $handle
        close $table
    }
}

if {$failures} {
    puts "FAIL port slack of $level at $corner: $failures"
    exit 1
}
puts "PASS port slack of $level at $corner"
