# sinr_top settings from the clock tree on, by stage

# Clock tree
# SLVT buffers, and clusters of up to 64 registers within 80 um. With LVT
# buffers and clusters of 32 within 60 um the tree was 10 to 13 stages of
# about 30 ps at SS, most of them with a fanout of one or two, and the mean
# insertion 432.7 ps at sign-off (R15). The faster buffers shorten each
# stage, and the larger clusters take a level out of the tree: 8 to 9 stages
# and 364 ps (R17). The SRAMs go on their own branch after the tree
# (clock_plan.tcl), and the tiles are balanced by their views.
set cts_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set cts_root_buffer BUFx12_ASAP7_75t_SL
set cts_max_skew 40
set cts_cluster_size 64
set cts_cluster_diameter 80
set cts_options {-distance_between_buffers 150}
source flow/sinr_top/clock_plan.tcl
source flow/scan_restitch.tcl

# Repair after the tree, at SS for setup and at SS and FF for hold
# Hold is repaired before routing only where the estimate misses it. The
# placement and global-route estimates read sign-off's hold at FF within
# about 13 ps either way, with a median of 0, so a margin here pads
# endpoints that pass at sign-off, and the routed repair, on extracted wires
# and with its own margin, has the last word. With 3.1 ps here the routed
# top carried 2,070 hold cells, with 0 it carried 1,861 and held by 1.5 ps
# at FF (see Sizes and margins).
set setup_margin 10
set hold_margin 0

# Scan shift paths between neighbours on different gated branches miss hold
# by up to 45 ps before repair, and there are about 3,500 of them at FF. The
# default cap of 20% more buffers stops hold repair short of that.
set hold_repair_options {-max_buffer_percent 50}

# Hold repair may use the kit's delay cells, which the layout otherwise bars
# with the other weak cells.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Routing
# The tiles take M1 to M6, so clock and signal wires cross them on M7.
set clock_layers M4-M7
set route_layer_adjustment 0.25

# Port budgets count from the register nearest the mean arrival, which the
# SDC picks when it is read. Read at the start of the stage, before any wire
# had parasitics, it picked one that sat 7 ps after the mean at FF once the
# wires were in (R21), and the inputs' hold read 6 ps better than at
# sign-off. The SDC is read again once the global-route parasitics are in,
# and the routed repair reads it again on its own extraction.
set sdc_on_global_route 1

# Detailed routing starts only from a global route within these slacks (ps).
# Hold repair there aims at 0, and the routed repair mends the rest.
set route_least_setup -5
set route_least_hold -3

# Hold on extracted wires
# Global-route estimates left three scan hops 0.6 ps short of hold at FF in
# sign-off, so the routed top gets one round of hold repair on extracted
# parasitics. Its margin covers the difference between the router's
# extraction and sign-off's: on the routed top of the SLVT tree the hold
# slack of the register endpoints within 6 ps of failing fell by up to 4.3 ps
# from the one to the other, and with 2 ps two of them missed at sign-off
# (see Sizes and margins).
set routed_hold_margin 4.3

# The kit has no antenna rules and no diode cell, so a violation stops the stage.
set antenna_diode ""
set antenna_margin 10

# Filler cells of both Vt flavours
set fill_cells {}
foreach vt {L SL} {
    lappend fill_cells DECAPx10_ASAP7_75t_$vt DECAPx6_ASAP7_75t_$vt DECAPx4_ASAP7_75t_$vt \
        DECAPx2_ASAP7_75t_$vt DECAPx1_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# Steps of the top's own in the clock tree stage
proc before_clock_tree {} {
    detach_sram_clocks
}

proc after_clock_tree {} {
    attach_sram_clocks
    restitch_scan_chains $::env(SCAN_CHAINS)
    remove_unloaded_cells
    report_tile_clocks
}

# Hold at every SRAM input at FF ahead of hold repair, and the cells that
# repair then adds
proc before_hold_repair {} {
    set report [file rootname $::env(STAGE_OUT)].sram_hold.rpt
    set inputs [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "direction == input && name != clk"]
    estimate_parasitics -placement
    report_checks -path_delay min -scenes FF -to $inputs -endpoint_path_count 1 -group_path_count 100000 \
        -format end > $report
    set handle [open $report]
    set slacks {}
    foreach line [split [read $handle] \n] {
        if {[regexp {^\S+ \(fakeram\S*\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $line -> slack]} {
            lappend slacks $slack
        }
    }
    close $handle
    if {[llength $slacks] != [llength $inputs]} {
        error "$report gives [llength $slacks] of [llength $inputs] SRAM inputs"
    }
    set slacks [lsort -real $slacks]
    set failing 0
    foreach slack $slacks {
        if {$slack < 0} {
            incr failing
        }
    }
    puts [format "SRAM inputs before hold repair: %d pins, worst hold %.1f ps, median %.1f ps, %d failing (%s)" \
        [llength $slacks] [lindex $slacks 0] [lindex $slacks [expr {[llength $slacks] / 2}]] $failing $report]
    set ::cells_before_hold [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set ::cells_before_hold [$inst getName] 1
    }
}

proc after_hold_repair {} {
    set added [dict create]
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $::cells_before_hold [$inst getName]]} {
            dict incr added [[$inst getMaster] getName]
            incr total
        }
    }
    puts "hold repair added $total cells: $added"
}

# Repair on the routed wires, in the routing stage
proc after_detailed_route {} {
    set before [llength [[ord::get_db_block] getInsts]]
    source $::env(ROUTED_REPAIR_TCL)
    repair_on_routed_wires 5 $::routed_hold_margin
    puts "routed repair: [expr {[llength [[ord::get_db_block] getInsts]] - $before}] cells more, fillers included"
}
