# A hand-off SDC read back without the sign-off helper must give the same port constraints

set corners {SS TT FF}
set level $::env(LEVEL)
set sdc $::env(SDC)

set handle [open $sdc]
set written [split [string trimright [read $handle]] "\n"]
close $handle
if {[lsearch -regexp $written {^\s*source\s}] >= 0} {
    error "$sdc sources another file"
}

define_corners {*}$corners
foreach corner $corners {
    foreach lib [concat $::env(LIBS_$corner) $::env(MACRO_LIBS_$corner)] {
        read_liberty -corner $corner $lib
    }
}
read_verilog $::env(NETLIST)
link_design $level
read_spef $::env(SPEF)
read_sdc $sdc
read_spef $::env(SPEF)
if {[llength [info procs at_mean_arrival]] || [namespace exists ::clock_arrival]} {
    error "the sign-off helper was loaded"
}

# The constraints as read, written again
set again $sdc.again
write_sdc -no_timestamp $again
set handle [open $again]
set rewritten [split [string trimright [read $handle]] "\n"]
close $handle
# The writer may order lines differently from one session to the next
proc constraints {lines} {
    lsort -unique [lsearch -all -inline -not -regexp $lines {^#}]
}
set expected [constraints $written]
set found [constraints $rewritten]
if {$found ne $expected} {
    error "$sdc: the constraints read back differ from those written, see $again"
}
file delete $again
puts "constraints: [llength $expected] lines read back unchanged"

# Port arrivals and slacks against those of the mode SDC with the helper
source [file join [file dirname [info script]] handoff_ports.tcl]
write_port_figures $sdc.readback
set handle [open $sdc.ports]
set before [read $handle]
close $handle
set handle [open $sdc.readback]
set after [read $handle]
close $handle
if {$before ne $after} {
    error "$sdc: port figures differ from the mode SDC's, see $sdc.ports and $sdc.readback"
}
puts "ports: [llength [split [string trim $after] "\n"]] ports with the same arrivals and slacks at SS, TT and FF"
file delete $sdc.readback
