# Floorplan: outline, tracks, pins and macros from the level's script, then taps

source flow/open.tcl

source $::env(FLOORPLAN_TCL)

# Taps every 25 um keep each cell within the kit's 30 um of one.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 2 -halo_width_y 2

report_design_area
source flow/save.tcl
