# Port figures of the constraints in force: arrivals at the inputs and slack at every port

proc write_port_figures {path} {
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
    set lines {}
    foreach port [get_ports *] {
        set figures {}
        set direction [get_property $port direction]
        if {$direction eq "input"} {
            set pin [sta::get_port_pin $port]
            foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
                lappend figures [format %.3f [get_property $pin $property]]
            }
        }
        foreach property {slack_max slack_min} {
            lappend figures [format %.3f [get_property $port $property]]
        }
        lappend lines "[get_full_name $port] $direction [join $figures { }]"
    }
    set handle [open $path w]
    puts $handle [join [lsort -dictionary $lines] "\n"]
    close $handle
}
