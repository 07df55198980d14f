# Synthesis of one level with gatesyn, driven by tools/flow.mk

set top $::env(SYNTH_TOP)
set netlist $::env(SYNTH_NETLIST)
set_thread_count $::env(SYNTH_THREADS)

# Libraries, LVT first so that it sets the units and is preferred
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# SLVT is held under its share by pricing its leakage as area
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

# Registers stay one for one with the RTL, with their polarity, so that
# sign-off's register matching and the scan swap find every flop.
set_register_policy keep
set_keep_registers
set_reset_inputs rst_n
set_design_rules -same_polarity

# Sources
set rtl_options [list -top $top]
foreach box $::env(SYNTH_BLACKBOXES) {
    lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_FILES)
link_design $top

# Constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Build
set build_options [list -effort $::env(SYNTH_EFFORT)]
if {$::env(SYNTH_STAGES) ne ""} {
    lappend build_options -stages $::env(SYNTH_STAGES)
}
synthesize {*}$build_options

# Results
write_verilog -noattr $netlist
report_results
report_cell_usage
report_checks -path_count 5
report_wns -max
report_tns -max
