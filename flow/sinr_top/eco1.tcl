# ECO 1 on release 1.1's routed top: the channel flags

source flow/open_corners.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(LAYOUT_DONT_USE)
source $::env(BACKEND_TCL)
source $::env(ROUTED_REPAIR_TCL)
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $clock_layers
set_propagated_clock [all_clocks]
foreach corner {SS FF} {
    read_spef -corner $corner $::env(START_SPEF)
}

set block [ord::get_db_block]
set db [ord::get_db]

# Objects of the released netlist
proc existing_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco1: no instance $name in the released top"
    }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco1: [$inst getName]/$pin is not connected"
    }
    return $net
}

# A register's inverted output; the scan flops have QN only
proc register_qn {name} {
    return [pin_net [existing_inst $name] QN]
}

# Instance names as the database keeps them, with escaped brackets
proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Cells that existed before the ECO, for the statistics and the lock around
# placement, and the scan flops among them with their places
set released_insts [dict create]
set released_flops {}
foreach inst [$block getInsts] {
    dict set released_insts [$inst getName] 1
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend released_flops $inst {*}[inst_center $inst]
    }
}

# New cells and nets
set added_cells {}

proc new_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        error "eco1: net $name exists already"
    }
    return [odb::dbNet_create $::block $name]
}

# Free sites
# Each row keeps the spans that released cells take and, apart, the spans of
# signal wiring on M1, V1 and M2. A new scan flop goes where neither lies,
# because its cell has pins and blockages on M2, and in release 1.2 the router
# moved the released wires off 51 of the 57 new flops placed under them. It
# did so for only 12 of 89 gates, whose pins are on M1, so gates take the
# nearest free site and stay close to their logic.
set row_base ""
set rows_by_y [dict create]
foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    set site_width [[$row getSite] getWidth]
    set row_height [[$row getSite] getHeight]
    if {$row_base eq "" || $row_y < $row_base} {
        set row_base $row_y
    }
    dict lappend rows_by_y $row_y [list $row_x [expr {$row_x + [$row getSiteCount] * $site_width}] [$row getOrient]]
}
set bin_width 5000
set cell_spans [dict create]
set wire_spans [dict create]

proc take_span {kind x0 y0 x1 y1} {
    upvar #0 $kind spans
    set first [expr {int(floor(double($y0 - $::row_base) / $::row_height))}]
    set last [expr {int(ceil(double($y1 - $::row_base) / $::row_height)) - 1}]
    for {set index $first} {$index <= $last} {incr index} {
        set row_y [expr {$::row_base + $index * $::row_height}]
        for {set bin [expr {$x0 / $::bin_width}]} {$bin <= $x1 / $::bin_width} {incr bin} {
            dict lappend spans $row_y,$bin [list $x0 $x1]
        }
    }
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    take_span cell_spans [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
    }
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M1"} {
                continue
            }
        } elseif {[[$shape getTechLayer] getName] ni {M1 M2}} {
            continue
        }
        set box [$shape getBox]
        take_span wire_spans [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

# The free site nearest to a point for a cell of the given width, within a
# radius, as {x y orient cost}, or an empty list
proc free_site {x y width radius with_wires} {
    set best {}
    set best_cost [expr {$radius + 1}]
    set center_row [expr {int(floor(double($y - $::row_base) / $::row_height))}]
    set row_span [expr {$radius / $::row_height + 1}]
    for {set step 0} {$step <= 2 * $row_span} {incr step} {
        set index [expr {$center_row + ($step % 2 ? ($step + 1) / 2 : -$step / 2)}]
        set row_y [expr {$::row_base + $index * $::row_height}]
        set row_distance [expr {abs($row_y + $::row_height / 2 - $y)}]
        if {$row_distance >= $best_cost || ![dict exists $::rows_by_y $row_y]} {
            continue
        }
        set forbidden {}
        set kinds [expr {$with_wires ? {cell_spans wire_spans} : {cell_spans}}]
        for {set bin [expr {($x - $radius - $width) / $::bin_width}]} {$bin <= ($x + $radius + $width) / $::bin_width} {incr bin} {
            foreach kind $kinds {
                upvar #0 $kind spans
                if {[dict exists $spans $row_y,$bin]} {
                    foreach span [dict get $spans $row_y,$bin] {
                        lappend forbidden [list [expr {[lindex $span 0] - $width}] [lindex $span 1]]
                    }
                }
            }
        }
        set forbidden [lsort -integer -index 0 $forbidden]
        foreach segment [dict get $::rows_by_y $row_y] {
            lassign $segment segment_x0 segment_x1 orient
            set low $segment_x0
            foreach span [concat $forbidden [list [list [expr {$segment_x1 - $width + 1}] $segment_x1]]] {
                lassign $span span_start span_end
                # Allowed places run from low to span_start, both included
                set high [expr {min($span_start, $segment_x1 - $width)}]
                if {$high >= $low} {
                    set wanted [expr {$x - $width / 2}]
                    set place [expr {min(max($wanted, $low), $high)}]
                    set place [expr {$segment_x0 + (($place - $segment_x0 + $::site_width - 1) / $::site_width) * $::site_width}]
                    if {$place > $high} {
                        set place [expr {$place - $::site_width}]
                    }
                    if {$place >= $low && $place <= $high} {
                        set cost [expr {abs($place + $width / 2 - $x) + $row_distance}]
                        if {$cost < $best_cost} {
                            set best [list $place $row_y $orient $cost]
                            set best_cost $cost
                        }
                    }
                }
                set low [expr {max($low, $span_end)}]
            }
        }
    }
    return $best
}

# Puts a new cell at a site and takes the site's span
set wired_flops 0
proc place_at {inst site} {
    lassign $site x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set width [[$inst getMaster] getWidth]
    take_span cell_spans $x $y [expr {$x + $width}] [expr {$y + $::row_height}]
}

set site_radius 30000
proc site_near {x y width} {
    set site [free_site $x $y $width $::site_radius 0]
    if {$site eq {}} {
        error "eco1: no free site within $::site_radius of $x $y"
    }
    return $site
}

# One cell: master, name, pin to net, and the instances whose mean position
# is its starting place. Without a site given, it takes the nearest free one.
proc add_cell {master name connections near {site {}}} {
    set cell_master [$::db findMaster $master]
    if {$cell_master eq "NULL"} {
        error "eco1: no cell $master"
    }
    set inst [odb::dbInst_create $::block $cell_master $name]
    foreach {pin net} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco1: $master has no pin $pin"
        }
        $iterm connect $net
    }
    set sum_x 0
    set sum_y 0
    foreach other $near {
        lassign [inst_center $other] x y
        incr sum_x $x
        incr sum_y $y
    }
    set count [llength $near]
    if {$site eq {}} {
        set site [site_near [expr {$sum_x / $count}] [expr {$sum_y / $count}] [$cell_master getWidth]]
    }
    place_at $inst $site
    lappend ::added_cells $inst
    return $inst
}

# A gate whose output drives a new net of the given name; netlist readers
# want cells and nets named apart
proc gate {master name inputs near} {
    set net [new_net $name]
    add_cell $master ${name}_cell [concat $inputs [list Y $net]] $near
    return $net
}

# Clock of a leaf net: the clock gate above it, or the clock port
proc clock_source {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return port
        }
        set inst [$driver getInst]
        if {![regexp {^(CK)?(BUF|INV)|^HB} [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set net [pin_net $inst A]
    }
}

# Scan neighbour of a new flop
# A new flop follows a released scan flop in its chain and takes that flop's
# clock leaf. The neighbour runs on the given clock (a clock gate or port),
# its output feeds the next flop's scan input directly, its leaf has taken
# fewer than leaf_sinks_added new sinks, and every sink of that leaf holds by
# at least leaf_hold_floor at FF. Among the nearest such flops the one with
# a site clear of released wiring close by wins. Spreading the new sinks
# keeps each leaf's delay close to what it was. In release 1.2 a leaf that
# also clocks the reset's pin register took four flops, and the hold cell
# that then went in front of that register cost the rst_n port 21 ps of
# setup.
set leaf_sinks_added 4
set leaf_hold_floor 8.0
set neighbour_count 60
set flop_radius 8000
set new_sinks [dict create]
set leaf_holds [dict create]

proc leaf_hold {leaf} {
    set name [$leaf getName]
    if {[dict exists $::leaf_holds $name]} {
        return [dict get $::leaf_holds $name]
    }
    set worst 1e9
    foreach iterm [$leaf getITerms] {
        set inst [$iterm getInst]
        foreach input [$inst getITerms] {
            set net [$input getNet]
            if {[[$input getMTerm] getIoType] ne "INPUT" || $net eq "NULL" || $net eq $leaf
                || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            set pin [get_pins -quiet "[$inst getName]/[[$input getMTerm] getName]"]
            if {$pin eq ""} {
                continue
            }
            set slack [get_property $pin slack_min]
            if {$slack ne "INF" && $slack < $worst} {
                set worst $slack
            }
        }
    }
    dict set ::leaf_holds $name $worst
    return $worst
}

proc scan_neighbour {x y clock width} {
    set ranked {}
    foreach {inst inst_x inst_y} $::released_flops {
        lappend ranked [list [expr {abs($inst_x - $x) + abs($inst_y - $y)}] $inst $inst_x $inst_y]
    }
    set best {}
    set best_cost 0
    set taken 0
    foreach candidate [lsort -integer -index 0 $ranked] {
        lassign $candidate distance inst inst_x inst_y
        if {$taken >= $::neighbour_count || ($best ne {} && $distance >= $best_cost)} {
            break
        }
        if {[scan_successor $inst] eq ""} {
            continue
        }
        set leaf [pin_net $inst CLK]
        if {[dict exists $::new_sinks [$leaf getName]] && [dict get $::new_sinks [$leaf getName]] >= $::leaf_sinks_added} {
            continue
        }
        if {$clock ne "" && [clock_source $leaf] ne $clock} {
            continue
        }
        if {[leaf_hold $leaf] < $::leaf_hold_floor} {
            continue
        }
        incr taken
        set site [free_site $inst_x $inst_y $width $::flop_radius 1]
        if {$site ne {} && ($best eq {} || $distance + [lindex $site 3] < $best_cost)} {
            set best [list $inst $site]
            set best_cost [expr {$distance + [lindex $site 3]}]
        }
    }
    if {$best ne {}} {
        return $best
    }

    # No site clear of wiring: the nearest flop that passes, at any free site
    foreach candidate [lsort -integer -index 0 $ranked] {
        lassign $candidate distance inst inst_x inst_y
        set leaf [pin_net $inst CLK]
        if {[scan_successor $inst] eq ""
            || ([dict exists $::new_sinks [$leaf getName]] && [dict get $::new_sinks [$leaf getName]] >= $::leaf_sinks_added)
            || ($clock ne "" && [clock_source $leaf] ne $clock) || [leaf_hold $leaf] < $::leaf_hold_floor} {
            continue
        }
        incr ::wired_flops
        return [list $inst [site_near $inst_x $inst_y $width]]
    }
    error "eco1: no scan flop on clock $clock"
}

# A released register's output in true polarity, from an inverter placed at
# the register
proc register_tap {name net_name master} {
    set register [existing_inst $name]
    return [gate $master $net_name [list A [pin_net $register QN]] [list $register]]
}

# Moves a released cell's input to another net
proc rewire {iterm net} {
    set inst [$iterm getInst]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch 1
}

proc scan_successor {flop} {
    set found ""
    foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            set found $iterm
        }
    }
    return $found
}

# A new scan flop: clock from the leaf of its neighbour, scan enable and the
# chain from the same neighbour, which it follows in the chain. It takes the
# name that synthesis gives the patched RTL's register, so that equivalence
# pairs the two.
proc add_flop {name data clock near_x near_y} {
    set width [[$::db findMaster SDFHx1_ASAP7_75t_L] getWidth]
    lassign [scan_neighbour $near_x $near_y $clock $width] neighbour site
    set output [new_net "eco1_[string trim [regsub -all {[^A-Za-z0-9]+} $name _] _]_qn"]
    set flop [add_cell SDFHx1_ASAP7_75t_L [escaped $name] [list D $data QN $output \
        CLK [pin_net $neighbour CLK] SE [pin_net $neighbour SE]] [list $neighbour] $site]
    set successor [scan_successor $neighbour]
    [$flop findITerm SI] connect [pin_net $neighbour QN]
    rewire $successor $output
    dict incr ::new_sinks [[pin_net $neighbour CLK] getName]
    lappend ::stitched "$name after [$neighbour getName]"
    return $output
}

set stitched {}

# Lock the released cells, so that legalization moves only new ones and
# repair may add cells but not size or remove released ones. Fillers stay
# free, since new cells take their place.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
        continue
    }
    $inst setDoNotTouch 1
    if {![$inst isFixed]} {
        $inst setPlacementStatus FIRM
    }
}

# Edits from here on are placed and routed together
follow_edits

# Channel flags beside the decoder
# Set in CHANNEL_HIGH (state 4) on payload beat 63 for the user in the
# decoder's user register, cleared only by the decoder's reset.
set decoder_near [list [existing_inst {u_packet_decoder.state[0]$_SDFF_PP0_}] \
    [existing_inst {u_packet_decoder.user[0]$_SDFFE_PP0P_}]]

# The decoder's registers are read through inverters at the registers, so
# that each released output gains one short load. The beat count feeds a
# released path of 64 ps, which a load far away would shorten.
foreach bit {0 1 2} {
    set state($bit) [register_tap "u_packet_decoder.state\[$bit\]\$_SDFF_PP0_" eco1_state_$bit INVx1_ASAP7_75t_L]
}
set state_n2 [gate INVx1_ASAP7_75t_L eco1_state_n_2 [list A $state(2)] $decoder_near]
set channel_high [gate NOR3x1_ASAP7_75t_L eco1_channel_high \
    [list A $state(0) B $state(1) C $state_n2] $decoder_near]

foreach bit {0 1 2 3 4 5} {
    set count($bit) [register_tap "u_packet_decoder.beat_count\[$bit\]\$_SDFFE_PP0P_" eco1_beat_count_$bit \
        INVx1_ASAP7_75t_L]
}
set beat_low [gate AND3x1_ASAP7_75t_L eco1_beat_low_ones \
    [list A $count(0) B $count(1) C $count(2)] $decoder_near]
set beat_high [gate AND3x1_ASAP7_75t_L eco1_beat_high_ones \
    [list A $count(3) B $count(4) C $count(5)] $decoder_near]
set last_beat [gate AND3x1_ASAP7_75t_L eco1_last_beat \
    [list A $channel_high B $beat_low C $beat_high] $decoder_near]

foreach bit {0 1 2 3} {
    set user($bit) [register_tap "u_packet_decoder.user\[$bit\]\$_SDFFE_PP0P_" eco1_user_$bit INVx2_ASAP7_75t_L]
    set user_n($bit) [gate INVx2_ASAP7_75t_L eco1_user_n_$bit [list A $user($bit)] $decoder_near]
}

set decoder_reset_n [register_tap {u_reset_pipeline.decoder_rst_n$_DFF_P_} eco1_decoder_rst_n INVx2_ASAP7_75t_L]

lassign [inst_center [existing_inst {u_packet_decoder.state[0]$_SDFF_PP0_}]] decoder_x decoder_y
for {set user_index 0} {$user_index < 16} {incr user_index} {
    set literals {}
    foreach bit {0 1 2 3} pin {A B C D} {
        if {($user_index >> $bit) & 1} {
            lappend literals $pin $user($bit)
        } else {
            lappend literals $pin $user_n($bit)
        }
    }
    set set_flag [gate AND5x1_ASAP7_75t_L eco1_flag_set_$user_index [concat $literals [list E $last_beat]] $decoder_near]

    # The flop is made first, because its output feeds its own update gates
    set flag_name "u_packet_decoder.channel_written\[$user_index\]\$_SDFFE_PP0P_"
    set flag_next [new_net eco1_flag_next_$user_index]
    set flag_qn [add_flop $flag_name $flag_next port $decoder_x $decoder_y]
    set flag($user_index) [gate INVx1_ASAP7_75t_L eco1_flag_$user_index [list A $flag_qn] $decoder_near]
    add_cell OA21x2_ASAP7_75t_L eco1_flag_update_$user_index \
        [list A1 $set_flag A2 $flag($user_index) B $decoder_reset_n Y $flag_next] $decoder_near
}

# Copy of the flags in each descriptor slot, on the slot's gated clock
foreach slot {0 1 2} {
    set slot_flop [existing_inst "u_descriptor_table.g_slot\[$slot\].slot_group\[0\]\$_DFF_P_"]
    set slot_gate [escaped "u_descriptor_table.g_slot\[$slot\].u_slot_gate.u_cell"]
    if {[clock_source [pin_net $slot_flop CLK]] ne $slot_gate} {
        error "eco1: slot $slot's registers are not behind $slot_gate"
    }
    lassign [inst_center $slot_flop] slot_x slot_y
    for {set user_index 0} {$user_index < 16} {incr user_index} {
        set copy_name "u_descriptor_table.g_slot\[$slot\].slot_written\[$user_index\]\$_DFF_P_"
        set copy_qn($slot,$user_index) [add_flop $copy_name $flag($user_index) $slot_gate $slot_x $slot_y]
    }
}

# Flag of each event store entry
# An entry names the slot and user of one layer-end event. The slot's copy
# selects the user's flag, and each entry's flag is registered in every cycle.
set lookup_near [list [existing_inst {u_post_processor.event_slot[0][0]$_DFFE_PP_}] \
    [existing_inst {u_descriptor_table.g_slot[1].slot_group[0]$_DFF_P_}]]
lassign [inst_center [lindex $lookup_near 0]] event_x event_y
lassign [inst_center [lindex $lookup_near 1]] table_x table_y
set lookup_x [expr {($event_x + $table_x) / 2}]
set lookup_y [expr {($event_y + $table_y) / 2}]

# A field bit of an entry in both polarities. The inverter sits at its
# register and drives the wire to the lookup, which the register's own
# output is too weak for.
proc entry_bit {entry field bit} {
    set name "u_post_processor.${field}\[$entry\]\[$bit\]\$_DFFE_PP_"
    set true [register_tap $name eco1_${field}_${entry}_$bit INVx2_ASAP7_75t_L]
    return [list $true [register_qn $name]]
}

foreach entry {0 1} {
    foreach bit {0 1} {
        lassign [entry_bit $entry event_slot $bit] slot_bit($bit) slot_bit_n($bit)
    }
    foreach bit {0 1 2 3} {
        lassign [entry_bit $entry event_user $bit] user_bit($bit) user_bit_n($bit)
    }

    # Inverted slot selects; slot 3 selects nothing and reads a clear flag
    set not_slot(0) [gate OR2x2_ASAP7_75t_L eco1_not_slot_${entry}_0 [list A $slot_bit(0) B $slot_bit(1)] $lookup_near]
    set not_slot(1) [gate OR2x2_ASAP7_75t_L eco1_not_slot_${entry}_1 [list A $slot_bit_n(0) B $slot_bit(1)] $lookup_near]
    set not_slot(2) [gate OR2x2_ASAP7_75t_L eco1_not_slot_${entry}_2 [list A $slot_bit(0) B $slot_bit_n(1)] $lookup_near]

    # Inverted flag of each user in the entry's slot
    for {set user_index 0} {$user_index < 16} {incr user_index} {
        set level(0,$user_index) [gate OA222x2_ASAP7_75t_L eco1_slot_flag_n_${entry}_$user_index \
            [list A1 $not_slot(0) A2 $copy_qn(0,$user_index) B1 $not_slot(1) B2 $copy_qn(1,$user_index) \
                C1 $not_slot(2) C2 $copy_qn(2,$user_index)] $lookup_near]
    }

    # Sixteen to one by the user bits, lowest bit first; the last stage inverts
    for {set bit 0} {$bit < 4} {incr bit} {
        set width [expr {16 >> ($bit + 1)}]
        set master [expr {$bit < 3 ? "AO22x1_ASAP7_75t_L" : "AOI22x1_ASAP7_75t_L"}]
        for {set index 0} {$index < $width} {incr index} {
            set level([expr {$bit + 1}],$index) [gate $master eco1_user_flag_${entry}_${bit}_$index \
                [list A1 $level($bit,[expr {2 * $index + 1}]) A2 $user_bit($bit) \
                    B1 $level($bit,[expr {2 * $index}]) B2 $user_bit_n($bit)] $lookup_near]
        }
    }
    set entry_flag_qn($entry) [add_flop "u_post_processor.event_written\[$entry\]\$_DFF_P_" $level(4,0) \
        port $lookup_x $lookup_y]
}

# Flag of the value in stage 22, from the entry at pointer_s21
# The zero-signal register's inverted output keeps its scan load; its
# other loads now take "neither zero signal nor a clear flag".
set zero_qn [register_qn {u_post_processor.u_signal_zero_delay.stages[20]$_DFF_P_}]
set zero_loads {}
set output_near {}
foreach iterm [$zero_qn getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
        lappend zero_loads $iterm
        lappend output_near [$iterm getInst]
    }
}
if {[llength $zero_loads] == 0} {
    error "eco1: the zero-signal register drives no logic"
}
lassign [inst_center [lindex $output_near 0]] output_x output_y

set pointer_n [register_qn {u_post_processor.u_tag_delay.stages[20][0]$_DFF_P_}]
set pointer [gate INVx1_ASAP7_75t_L eco1_pointer_s21 [list A $pointer_n] $output_near]
set written_next [gate AOI22x1_ASAP7_75t_L eco1_written_next \
    [list A1 $entry_flag_qn(1) A2 $pointer B1 $entry_flag_qn(0) B2 $pointer_n] $output_near]
set written_qn [add_flop {u_post_processor.written_s22$_DFF_P_} $written_next port $output_x $output_y]

set zero [gate INVx1_ASAP7_75t_L eco1_signal_zero [list A $zero_qn] $output_near]
set report_n [gate NOR2x1_ASAP7_75t_L eco1_report_n [list A $zero B $written_qn] $output_near]
foreach iterm $zero_loads {
    rewire $iterm $report_n
}
puts "eco1: [llength $zero_loads] loads of the zero-signal register moved to the flag's gate"

global_connect

# Place the new cells in free sites near their starting places, route the
# nets that changed, and extract
puts "eco1: [llength $added_cells] cells added, $wired_flops flops over released wiring"
foreach line $stitched {
    puts "eco1 scan: $line"
}
set edits [follow_edits -detailed -extract_args "-ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules"]
puts "eco1: follow_edits $edits"
global_route -end_incremental

# Routed repair, hold last, with the released top's hold margin. Released
# cells cannot be sized here, so the new paths must stay above the released
# top's worst setup slack (64.8 ps at sign-off). The router's extraction reads
# them about 7 ps worse than sign-off, so 60 ps is enough. A margin of 75 ps
# took 112 more buffers and rerouted 616 nets.
set eco_setup_margin 60
repair_on_routed_wires $eco_setup_margin $routed_hold_margin
global_connect

# Released cells go back to their old status
foreach inst [$block getInsts] {
    if {![dict exists $released_insts [$inst getName]] || [[$inst getMaster] isFiller]} {
        continue
    }
    $inst setDoNotTouch 0
    if {[$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
    }
}

set new_count 0
foreach inst [$block getInsts] {
    if {![dict exists $released_insts [$inst getName]] && ![[$inst getMaster] isFiller]} {
        incr new_count
    }
}
puts "eco1: $new_count cells more than release 1.1, fillers aside"

source flow/save.tcl
