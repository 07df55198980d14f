# ECO 1 on release 1.1's routed top: the channel flags

source flow/open_corners.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(LAYOUT_DONT_USE)
source $::env(BACKEND_TCL)
source $::env(ROUTED_REPAIR_TCL)
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $clock_layers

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

# One cell: master, name, pin to net, and the instances whose mean position
# is its starting place before legalization
proc add_cell {master name connections near} {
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
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $inst setPlacementStatus PLACED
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

# The nearest released scan flop whose output feeds the next flop's scan
# input directly, that runs on the given clock (a clock gate or port), and
# whose clock leaf has taken fewer than leaf_sinks_added new sinks. A new
# flop goes into the chain behind it. Spreading the new sinks over several
# leaves keeps each leaf's delay, and the released registers' clock, close to
# what it was.
set leaf_sinks_added 4
set new_sinks [dict create]

proc nearest_scan_flop {x y clock} {
    set best ""
    set best_distance 0
    foreach {inst inst_x inst_y} $::released_flops {
        set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
        if {$best ne "" && $distance >= $best_distance} {
            continue
        }
        if {[scan_successor $inst] eq ""} {
            continue
        }
        set leaf [[pin_net $inst CLK] getName]
        if {[dict exists $::new_sinks $leaf] && [dict get $::new_sinks $leaf] >= $::leaf_sinks_added} {
            continue
        }
        if {$clock ne "" && [clock_source [pin_net $inst CLK]] ne $clock} {
            continue
        }
        set best $inst
        set best_distance $distance
    }
    if {$best eq ""} {
        error "eco1: no scan flop on clock $clock"
    }
    return $best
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
    set neighbour [nearest_scan_flop $near_x $near_y $clock]
    set output [new_net "eco1_[string trim [regsub -all {[^A-Za-z0-9]+} $name _] _]_qn"]
    set flop [add_cell SDFHx1_ASAP7_75t_L [escaped $name] [list D $data QN $output \
        CLK [pin_net $neighbour CLK] SE [pin_net $neighbour SE]] [list $neighbour]]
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
# Cleared while the decoder is in CHANNEL_LOW (state 3) for the user in its
# user register, set in CHANNEL_HIGH (state 4) on payload beat 63, cleared by
# the decoder's reset.
set decoder_near [list [existing_inst {u_packet_decoder.state[0]$_SDFF_PP0_}] \
    [existing_inst {u_packet_decoder.user[0]$_SDFFE_PP0P_}]]

foreach bit {0 1 2} {
    set state_n($bit) [register_qn "u_packet_decoder.state\[$bit\]\$_SDFF_PP0_"]
    set state($bit) [gate INVx1_ASAP7_75t_L eco1_state_$bit [list A $state_n($bit)] $decoder_near]
}
set channel_low [gate NOR3x1_ASAP7_75t_L eco1_channel_low \
    [list A $state_n(0) B $state_n(1) C $state(2)] $decoder_near]
set channel_high [gate NOR3x1_ASAP7_75t_L eco1_channel_high \
    [list A $state(0) B $state(1) C $state_n(2)] $decoder_near]

foreach bit {0 1 2 3 4 5} {
    set count_n($bit) [register_qn "u_packet_decoder.beat_count\[$bit\]\$_SDFFE_PP0P_"]
}
set beat_low [gate NOR3x1_ASAP7_75t_L eco1_beat_low_ones \
    [list A $count_n(0) B $count_n(1) C $count_n(2)] $decoder_near]
set beat_high [gate NOR3x1_ASAP7_75t_L eco1_beat_high_ones \
    [list A $count_n(3) B $count_n(4) C $count_n(5)] $decoder_near]
set last_beat [gate AND3x1_ASAP7_75t_L eco1_last_beat \
    [list A $channel_high B $beat_low C $beat_high] $decoder_near]

# Own copies of the user bits in both polarities, so that the released nets
# gain one load each
foreach bit {0 1 2 3} {
    set user_qn [register_qn "u_packet_decoder.user\[$bit\]\$_SDFFE_PP0P_"]
    set user($bit) [gate INVx2_ASAP7_75t_L eco1_user_$bit [list A $user_qn] $decoder_near]
    set user_n($bit) [gate INVx2_ASAP7_75t_L eco1_user_n_$bit [list A $user($bit)] $decoder_near]
}

set decoder_reset_n [gate INVx2_ASAP7_75t_L eco1_decoder_rst_n \
    [list A [register_qn {u_reset_pipeline.decoder_rst_n$_DFF_P_}]] $decoder_near]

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
    set clear [gate AND5x1_ASAP7_75t_L eco1_flag_clear_$user_index [concat $literals [list E $channel_low]] $decoder_near]
    set set_flag [gate AND5x1_ASAP7_75t_L eco1_flag_set_$user_index [concat $literals [list E $last_beat]] $decoder_near]

    # The flop is made first, because its output feeds its own update gates
    set flag_name "u_packet_decoder.channel_written\[$user_index\]\$_SDFFE_PP0P_"
    set flag_next [new_net eco1_flag_next_$user_index]
    set flag_qn [add_flop $flag_name $flag_next port $decoder_x $decoder_y]
    set flag($user_index) [gate INVx1_ASAP7_75t_L eco1_flag_$user_index [list A $flag_qn] $decoder_near]
    set keep_n [gate OAI21x1_ASAP7_75t_L eco1_flag_keep_n_$user_index \
        [list A1 $set_flag A2 $flag($user_index) B $decoder_reset_n] $decoder_near]
    add_cell NOR2x1_ASAP7_75t_L eco1_flag_update_$user_index \
        [list A $clear B $keep_n Y $flag_next] $decoder_near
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
    set register [existing_inst "u_post_processor.${field}\[$entry\]\[$bit\]\$_DFFE_PP_"]
    set inverted [pin_net $register QN]
    set true [gate INVx2_ASAP7_75t_L eco1_${field}_${entry}_$bit [list A $inverted] [list $register]]
    return [list $true $inverted]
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
puts "eco1: [llength $added_cells] cells added"
foreach line $stitched {
    puts "eco1 scan: $line"
}
set edits [follow_edits -detailed -extract_args "-ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules"]
puts "eco1: follow_edits $edits"
global_route -end_incremental

# Routed repair, hold last, with the released top's hold margin. The setup
# margin keeps the new paths clear of the released top's worst ones, since
# released cells cannot be sized here.
set eco_setup_margin 45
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
