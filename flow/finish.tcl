# Checks of the routed level, then the final database, DEF and netlist

source flow/open.tcl
source $::env(BACKEND_TCL)
set stage [file rootname $::env(STAGE_OUT)]

# Rows must be full, so a gap is filled here if a late step left one
filler_placement $fill_cells
global_connect
check_placement

# Router rules, wiring and antennas
drt::check_drc -output_file $stage.drc.rpt
set handle [open $stage.drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $handle]]
close $handle
set wiring_faults [check_wiring]
set antenna_count [check_antennas -report_file $stage.antenna.rpt]
puts "final: $violations router violations, $wiring_faults wiring faults, $antenna_count antenna violations"
if {$violations || $wiring_faults || $antenna_count} {
    error "the routed $::env(LEVEL) is not clean"
}

# Shift enable tree
# Every scan flop and clock gate hangs on scan_en, so the net from the port
# must be buffered before it fans out.
set queue [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
set scan_buffers 0
set scan_sinks 0
set scan_fanout 0
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set fanout 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        incr fanout
        set inst [$iterm getInst]
        if {[regexp {^(CK)?(BUF|INV)|^HB} [[$inst getMaster] getName]]} {
            incr scan_buffers
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        } else {
            incr scan_sinks
        }
    }
    set scan_fanout [expr {max($scan_fanout, $fanout)}]
}
puts "scan_en: $scan_buffers buffers, $scan_sinks sinks, largest fanout $scan_fanout"
if {$scan_sinks > 1 && $scan_buffers == 0} {
    error "scan_en reaches $scan_sinks pins with no buffer tree"
}

# Outputs, written ahead of extraction, which drops the router's patches
write_db $::env(STAGE_OUT)
write_def $stage.def
write_verilog $stage.v

# Timing at SS on extracted wires, for the run record
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_clock_skew -setup

# Parasitics and constraints for the hand-off
write_spef $stage.spef
write_sdc $stage.sdc

