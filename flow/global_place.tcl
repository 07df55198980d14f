# First global placement, timing-driven at SS, ahead of scan stitching

source flow/open.tcl

global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

source flow/save.tcl
