# Hold repair with laypnr's own option

# Repairs the endpoints below the hold margin alone. Without
# -hold_missed_only the repair also pads endpoints that already meet the
# margin.
proc repair_hold {setup_margin hold_margin options} {
    repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -hold_missed_only {*}$options
}
