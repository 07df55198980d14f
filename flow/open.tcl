# Libraries, the previous stage's database or the netlist, constraints

foreach lib [concat $::env(LIBS_SS) $::env(MACRO_LIBS_SS)] {
    read_liberty $lib
}
# The stage gate takes a hold figure only from a log that names its corners
puts "corners: SS"

if {[file extension $::env(STAGE_IN)] eq ".odb"} {
    read_db $::env(STAGE_IN)
} else {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    read_verilog $::env(STAGE_IN)
    link_design $::env(LEVEL)
}

read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(LAYOUT_DONT_USE)

# Routing layers, once the floorplan has tracks
if {[llength [[ord::get_db_block] getTrackGrids]]} {
    set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER)
}
