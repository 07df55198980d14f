# Timing repair on the routed wires, with laypnr's own command

# Extracts the routed wires, repairs setup and then hold, and reroutes what it
# changed, in at most two rounds. Its hold repair, like the stages' own,
# mends only the endpoints below the margin.
proc repair_on_routed_wires {setup_margin hold_margin} {
    # The port budgets' reference register is picked again on the routed wires
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    read_sdc $::env(FLOW_SDC)
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -rounds 2 \
        -hold_args {-hold_missed_only} \
        -extract_args "-ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules"
}
