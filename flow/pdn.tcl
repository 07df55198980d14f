# Power grid from the level's script

source flow/open.tcl

source $::env(PDN_TCL)
check_power_grid -net VDD
check_power_grid -net VSS

source flow/save.tcl
