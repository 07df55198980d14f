# Port buffers, repair and detailed placement at SS

source flow/open.tcl

# Port buffers
buffer_ports -inputs -outputs

# Design rules, then timing, on placement parasitics
global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement

# Results
estimate_parasitics -placement
report_design_area
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew}
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

source flow/save.tcl
