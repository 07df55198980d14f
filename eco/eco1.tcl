# ECO 1 on the spare top, in metal only: the channel flags

source flow/open_corners.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(LAYOUT_DONT_USE)
source $::env(BACKEND_TCL)
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $clock_layers
set_propagated_clock [all_clocks]
foreach corner {SS FF} {
    read_spef -corner $corner $::env(START_SPEF)
}

set block [ord::get_db_block]
set db [ord::get_db]

# Objects of the base netlist
proc existing_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco1: no instance $name in the base top"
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

proc new_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        error "eco1: net $name exists already"
    }
    return [odb::dbNet_create $::block $name]
}

# Every cell keeps its place and size: nothing but wiring may change
set touchable {}
foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch]} {
        lappend touchable $inst
    }
    $inst setDoNotTouch 1
    if {![$inst isFixed]} {
        $inst setPlacementStatus FIRM
    }
}

# Free spares by type, with their places
# A spare is free while its data inputs all hang on spare ties. A taken
# spare loses its ties, and its inputs and output join the patch's nets.
proc on_tie {iterm} {
    set net [$iterm getNet]
    return [expr {$net ne "NULL" && [string match spare_*_tie_*_lo [$net getName]]}]
}

set free_spares [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match spare_* [$inst getName]] || [string match TIE* $master]} {
        continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && $pin ni {SI SE CLK} && ![on_tie $iterm]} {
            set free 0
        }
    }
    if {$free} {
        dict lappend free_spares $master [list $inst {*}[inst_center $inst]]
    }
}
dict for {master spares} $free_spares {
    puts "eco1 pool: $master [llength $spares]"
}

# The nearest free spare of a type within reach of a point. It is taken off
# its ties; its use and distance are listed.
set spare_reach 100000
set used_spares {}
# Spares of the region that serves the logic being patched come first, so
# that a cone stays in its own clusters; others are taken only when the
# region has none of the type left.
set serving_region ""
proc take_spare {master x y use {only ""}} {
    if {![dict exists $::free_spares $master]} {
        error "eco1: no spare $master"
    }
    set best ""
    foreach region [list $::serving_region ""] {
        set best_distance ""
        set index 0
        set best_index 0
        foreach entry [dict get $::free_spares $master] {
            lassign $entry inst spare_x spare_y
            set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
            if {($only ne "" && $inst ne $only) || ($region ne "" && ![string match spare_${region}_* [$inst getName]])} {
                incr index
                continue
            }
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $inst
                set best_distance $distance
                set best_index $index
            }
            incr index
        }
        if {$best ne "" && $best_distance <= $::spare_reach} {
            break
        }
    }
    if {$best eq "" || $best_distance > $::spare_reach} {
        error "eco1: no free $master within $::spare_reach of $x $y for $use"
    }
    dict set ::free_spares $master [lreplace [dict get $::free_spares $master] $best_index $best_index]
    $best setDoNotTouch 0
    foreach iterm [$best getITerms] {
        if {[$iterm isInputSignal] && [on_tie $iterm]} {
            set tie [$iterm getNet]
            $tie setDoNotTouch 0
            $iterm disconnect
            $tie setDoNotTouch 1
        }
    }
    lappend ::used_spares [list [$best getName] $master $use [format %.1f [expr {$best_distance / 1000.0}]]]
    return $best
}

# A spare gate: master, use, pin to net, and the instances whose mean
# position it should be near
proc spare_cell {master use connections near} {
    set sum_x 0
    set sum_y 0
    foreach other $near {
        lassign [inst_center $other] x y
        incr sum_x $x
        incr sum_y $y
    }
    set count [llength $near]
    set inst [take_spare ${master} [expr {$sum_x / $count}] [expr {$sum_y / $count}] $use]
    foreach {pin net} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco1: $master has no pin $pin"
        }
        $iterm connect $net
    }
    $inst setDoNotTouch 1
    return $inst
}

# A gate whose output drives a new net of the given name
proc gate {master name inputs near} {
    set net [new_net $name]
    spare_cell $master $name [concat $inputs [list Y $net]] $near
    return $net
}

proc add_cell {master name connections near} {
    return [spare_cell $master $name $connections $near]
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

# Leaves of a clock gate with the places of their sinks
proc gate_leaves {gate} {
    set leaves {}
    foreach inst [$::block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set leaf [[$inst findITerm CLK] getNet]
        if {$leaf ne "NULL" && [clock_source $leaf] eq $gate} {
            lappend leaves [list $leaf {*}[inst_center $inst]]
        }
    }
    return $leaves
}

# A register of the patch on a spare scan flop. The spare stays where it is
# and in its chain, and keeps its name, so equivalence pairs it with the
# patched RTL's register by its logic. The spares sit on the ungated clock;
# a register of a gated clock moves its clock pin to the nearest leaf of that
# gate within leaf_reach that has taken fewer than leaf_sinks_added new sinks
# and whose sinks all hold by leaf_hold_floor at FF, so that the added load
# pulls no base register under the routed repair's margin.
set leaf_sinks_added 4
set leaf_hold_floor 8.0
set leaf_reach 15000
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

set new_sinks [dict create]
set gate_leaf_cache [dict create]
set register_map {}
# The leaf of a gate nearest to a flop that passes the rules above, or ""
proc gate_leaf {flop clock} {
    if {![dict exists $::gate_leaf_cache $clock]} {
        dict set ::gate_leaf_cache $clock [gate_leaves $clock]
    }
    lassign [inst_center $flop] flop_x flop_y
    set best ""
    set best_distance ""
    foreach entry [dict get $::gate_leaf_cache $clock] {
        lassign $entry leaf x y
        set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
        if {$distance > $::leaf_reach || ([dict exists $::new_sinks [$leaf getName]]
            && [dict get $::new_sinks [$leaf getName]] >= $::leaf_sinks_added)} {
            continue
        }
        if {($best_distance eq "" || $distance < $best_distance) && [leaf_hold $leaf] >= $::leaf_hold_floor} {
            set best $leaf
            set best_distance $distance
        }
    }
    return [list $best $best_distance]
}

proc add_flop {name data clock near_x near_y} {
    set master SDFHx1_ASAP7_75t_L
    if {$clock eq "port"} {
        set flop [take_spare $master $near_x $near_y $name]
        if {[clock_source [pin_net $flop CLK]] ne "port"} {
            error "eco1: spare [$flop getName] is not on the ungated clock"
        }
    } else {
        # The nearest free spare flop with a leaf of the gate close by, the
        # serving region's first
        set ranked {}
        foreach entry [dict get $::free_spares $master] {
            lassign $entry inst x y
            set foreign [expr {![string match spare_${::serving_region}_* [$inst getName]]}]
            lappend ranked [list [expr {abs($x - $near_x) + abs($y - $near_y)}] $inst $foreign]
        }
        set ranked [lsort -integer -index 2 [lsort -integer -index 0 $ranked]]
        set flop ""
        foreach candidate $ranked {
            lassign $candidate distance inst
            if {$distance > $::spare_reach} {
                continue
            }
            lassign [gate_leaf $inst $clock] leaf leaf_distance
            if {$leaf ne ""} {
                set flop [take_spare $master $near_x $near_y $name $inst]
                break
            }
        }
        if {$flop eq ""} {
            error "eco1: no spare flop within $::spare_reach with a leaf of $clock for $name"
        }
        [$flop findITerm CLK] disconnect
        [$flop findITerm CLK] connect $leaf
        dict incr ::new_sinks [$leaf getName]
        puts "eco1 clock: [$flop getName] to [$leaf getName] of $clock, [format %.1f [expr {$leaf_distance / 1000.0}]] um"
    }
    [$flop findITerm D] connect $data
    $flop setDoNotTouch 1
    lappend ::register_map [list $name [$flop getName]]
    return [pin_net $flop QN]
}

# A base register's output in true polarity, from a spare inverter near the
# register
proc register_tap {name net_name master} {
    set register [existing_inst $name]
    return [gate $master $net_name [list A [pin_net $register QN]] [list $register]]
}

# Moves a base cell's input to another net
proc rewire {iterm net} {
    set inst [$iterm getInst]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch 1
}

# Edits from here on are routed together
follow_edits

# Channel flags beside the decoder
set serving_region decoder
# Set in CHANNEL_HIGH (state 4) on payload beat 63 for the user in the
# decoder's user register, cleared only by the decoder's reset.
set decoder_near [list [existing_inst {u_packet_decoder.state[0]$_SDFF_PP0_}] \
    [existing_inst {u_packet_decoder.user[0]$_SDFFE_PP0P_}]]

# The decoder's registers are read through inverters at the registers, so
# that each base output gains one short load. The beat count feeds a
# base path of 64 ps, which a load far away would shorten.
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

# The event store's lookup, between the entries and the slots
set lookup_near [list [existing_inst {u_post_processor.event_slot[0][0]$_DFFE_PP_}] \
    [existing_inst {u_descriptor_table.g_slot[1].slot_group[0]$_DFF_P_}]]
lassign [inst_center [lindex $lookup_near 0]] event_x event_y
lassign [inst_center [lindex $lookup_near 1]] table_x table_y
set lookup_x [expr {($event_x + $table_x) / 2}]
set lookup_y [expr {($event_y + $table_y) / 2}]

# Copy of the flags in each descriptor slot, on the slot's gated clock
# A copy drives two lookup gates and a scan input, so it is taken near the
# lookup, on a leaf of its slot's gate close by. Taken by the slot registers,
# the copies' wires to the lookup broke the slew limit at SS (R22-5).
set serving_region descriptor
foreach slot {0 1 2} {
    set slot_flop [existing_inst "u_descriptor_table.g_slot\[$slot\].slot_group\[0\]\$_DFF_P_"]
    set slot_gate [escaped "u_descriptor_table.g_slot\[$slot\].u_slot_gate.u_cell"]
    if {[clock_source [pin_net $slot_flop CLK]] ne $slot_gate} {
        error "eco1: slot $slot's registers are not behind $slot_gate"
    }
    for {set user_index 0} {$user_index < 16} {incr user_index} {
        set copy_name "u_descriptor_table.g_slot\[$slot\].slot_written\[$user_index\]\$_DFF_P_"
        set copy_qn($slot,$user_index) [add_flop $copy_name $flag($user_index) $slot_gate $lookup_x $lookup_y]
    }
}

# Flag of each event store entry
set serving_region events
# An entry names the slot and user of one layer-end event. The slot's copy
# selects the user's flag, and each entry's flag is registered in every cycle.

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
set serving_region output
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



# Route the changed nets and extract
puts "eco1: [llength $used_spares] spares taken"
set edits [follow_edits -detailed -extract_args "-ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules"]
puts "eco1: follow_edits $edits"
global_route -end_incremental

# Drive repair with spare buffers
# A net whose slew at SS exceeds drive_slew_limit gets the nearest free
# spare buffer beside its driver, which then drives all its loads. Sign-off
# allows 320 ps; the router's extraction read these nets up to 24 ps slower
# than sign-off (R22-6), so the limit here is 280 ps.
set drive_slew_limit 280
set serving_region ""
set drive_buffers {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L}
proc slew_misses {limit} {
    set_max_transition $limit [current_design]
    sta::redirect_string_begin
    report_check_types -max_slew -violators -corner SS
    set text [sta::redirect_string_end]
    set_max_transition 320 [current_design]
    set nets {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+} $line -> name]} {
            set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
            if {$net ne "" && [lsearch -exact $nets [get_full_name $net]] < 0} {
                lappend nets [get_full_name $net]
            }
        }
    }
    return $nets
}

# The type among several whose nearest free spare lies closest to a point
proc nearest_type {masters x y} {
    set best ""
    set best_distance ""
    foreach master $masters {
        if {![dict exists $::free_spares $master]} {
            continue
        }
        foreach entry [dict get $::free_spares $master] {
            lassign $entry inst spare_x spare_y
            set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $master
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "eco1: no free spare of $masters"
    }
    return $best
}

set drive_count 0
for {set round 1} {$round <= 2} {incr round} {
    set nets [slew_misses $drive_slew_limit]
    puts "eco1 drive round $round: [llength $nets] nets over $drive_slew_limit ps at SS"
    if {[llength $nets] == 0} {
        break
    }
    follow_edits
    foreach name $nets {
        set net [$block findNet [escaped $name]]
        if {$net eq "NULL"} {
            set net [$block findNet $name]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || [$net getSigType] eq "CLOCK"} {
            error "eco1: net $name misses the slew limit and has no cell driver"
        }
        lassign [inst_center [$driver getInst]] x y
        set buffer [take_spare [nearest_type $drive_buffers $x $y] $x $y "drive $name"]
        set driven [new_net eco1_drive_[incr drive_count]]
        foreach iterm [$net getITerms] {
            if {$iterm ne $driver} {
                rewire $iterm $driven
            }
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $driven
        $buffer setDoNotTouch 1
        puts "eco1 drive: $name through [$buffer getName]"
    }
    set edits [follow_edits -detailed -extract_args "-ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules"]
    puts "eco1: drive round $round follow_edits $edits"
    global_route -end_incremental
}
if {[llength [slew_misses $drive_slew_limit]]} {
    error "eco1: nets still miss $drive_slew_limit ps of slew after two rounds"
}

# Hold repair with spare buffers
# No cell can be added or sized, so an endpoint that misses hold at FF gets
# the nearest free spare delay cell in front of its pin, and the changed
# nets are routed again. The margin is the base's routed hold margin.
set spare_hold_cells {HB2xp67_ASAP7_75t_L BUFx2_ASAP7_75t_L}
for {set round 1} {$round <= 3} {incr round} {
    set misses {}
    foreach path [find_timing_paths -path_delay min -corner FF -group_path_count 200 -slack_max $routed_hold_margin] {
        set pin [get_property $path endpoint]
        set name [get_full_name $pin]
        if {[lsearch -exact $misses $name] < 0} {
            lappend misses $name
        }
    }
    puts "eco1 hold round $round: [llength $misses] endpoints under $routed_hold_margin ps at FF"
    if {[llength $misses] == 0} {
        break
    }
    follow_edits
    foreach name $misses {
        set split [string last / $name]
        set inst [existing_inst [string range $name 0 [expr {$split - 1}]]]
        set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
        set net [$iterm getNet]
        set delayed [new_net eco1_hold_${round}_[llength $used_spares]]
        lassign [inst_center $inst] x y
        set taken [take_spare [nearest_type $spare_hold_cells $x $y] $x $y "hold $name"]
        [$taken findITerm A] connect $net
        [$taken findITerm Y] connect $delayed
        $taken setDoNotTouch 1
        rewire $iterm $delayed
    }
    set edits [follow_edits -detailed -extract_args "-ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules"]
    puts "eco1: hold round $round follow_edits $edits"
    global_route -end_incremental
}

# A miss that the spares could not mend stops the stage
if {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0} {
    report_worst_slack -max
    report_worst_slack -min
    error "eco1: the change misses timing on the router's parasitics"
}

# Results
report_checks -path_delay max -corner SS -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew}
report_checks -path_delay min -corner FF -group_path_count 3 -format full_clock_expanded
report_worst_slack -max
report_worst_slack -min
foreach entry $used_spares {
    puts "eco1 spare: [join $entry { }]"
}
foreach entry $register_map {
    puts "eco1 register: [join $entry { }]"
}

# The RTL register that each taken spare flop implements, for the
# equivalence proof's pairing
set map_file [open [file join [file dirname $::env(STAGE_OUT)] register_map.txt] w]
foreach entry $register_map {
    puts $map_file [join $entry { }]
}
close $map_file

# Cells go back to their old status
foreach inst $touchable {
    $inst setDoNotTouch 0
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
    }
}

source flow/save.tcl
