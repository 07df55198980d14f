# sinr_tile settings from the clock tree on, by stage

# Clock tree
# The tree takes LVT buffers alone, which count nothing against the SLVT
# share. Skew is bounded, since the builder otherwise spends it on data paths
# and the port registers drift from the mean arrival that the budgets follow.
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_max_skew 20
set cts_cluster_size 24
set cts_cluster_diameter 30

# Repair after the tree, at SS for setup and FF for hold
# The hold margin covers the largest drop in hold slack at FF, from the
# global-route estimate to extracted sign-off, seen on the endpoints within
# 16 ps of failing (2.8 ps, see Sizes and margins). The repair pads no
# endpoint that meets it.
set setup_margin 10
set hold_margin 2.8

# Routing
set clock_layers M4-M6
set route_layer_adjustment 0.25

# Detailed routing starts only from a global route within these slacks (ps)
set route_least_setup -5
set route_least_hold 0

# The kit has no antenna rules and no diode cell, so a violation stops the stage.
set antenna_diode ""
set antenna_margin 10

# Filler cells of both Vt flavours, since a gap takes the implant of its neighbours
set fill_cells {}
foreach vt {L SL} {
    lappend fill_cells DECAPx10_ASAP7_75t_$vt DECAPx6_ASAP7_75t_$vt DECAPx4_ASAP7_75t_$vt \
        DECAPx2_ASAP7_75t_$vt DECAPx1_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
