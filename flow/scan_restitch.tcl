# Scan chains re-ordered along the built clock tree
#
# The chains are first stitched by location after global placement, before
# any clock tree exists. Neighbours on a chain then often hang on branches of
# the tree that part near its root, for instance under two different clock
# gates, and the derated clock paths below the parting point cost a hold
# check between them up to 30 ps at FF. Hold repair pads every such hop.
#
# Once the tree is built, each chain keeps its flops and its hardened block
# but visits the flops in the order of a depth-first walk of the tree, so
# that consecutive flops share as much of their clock path as the tree
# allows: mostly the same leaf buffer, and across leaves the nearest common
# branch. The block goes where it adds the least wire, as in the first stitch.
#
# Procedures only; the clock tree stage of a level calls restitch_scan_chains.

# Cells whose input is a clock on the tree: buffers, inverters, clock gates
proc restitch_is_tree_cell {master} {
    return [regexp {^(BUF|INV|CKINV|ICG)} [$master getName]]
}

proc restitch_is_scan_flop {master} {
    return [string match SDFH* [$master getName]]
}

proc restitch_xy {object} {
    if {[$object getTypeName] eq "dbBTerm"} {
        set box [$object getBBox]
        return [list [$box xMin] [$box yMin]]
    }
    return [lrange [$object getAvgXY] 1 2]
}

proc restitch_distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Depth-first rank of every scan flop below the clock port. At each net the
# walk takes next the sink nearest to the last flop it reached.
proc restitch_tree_ranks {block} {
    set clock_port [$block findBTerm clk]
    if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
        error "scan restitch: no clock port net"
    }
    set ::restitch_rank [dict create]
    set ::restitch_leaf [dict create]
    set ::restitch_cursor [restitch_xy $clock_port]
    set ::restitch_count 0
    restitch_walk [$clock_port getNet] 0
    return $::restitch_count
}

proc restitch_walk {net depth} {
    if {$depth > 64} {
        error "scan restitch: clock tree deeper than 64 at [$net getName]"
    }
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    while {[llength $sinks]} {
        # Nearest sink to the cursor
        set best 0
        set best_distance ""
        for {set index 0} {$index < [llength $sinks]} {incr index} {
            set distance [restitch_distance $::restitch_cursor [restitch_xy [lindex $sinks $index]]]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
        }
        set iterm [lindex $sinks $best]
        set sinks [lreplace $sinks $best $best]
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[restitch_is_scan_flop $master]} {
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                dict set ::restitch_rank [$inst getName] $::restitch_count
                dict set ::restitch_leaf [$inst getName] [$net getName]
                incr ::restitch_count
                set ::restitch_cursor [restitch_xy $iterm]
            }
        } elseif {[restitch_is_tree_cell $master] && [$master getType] eq "CORE"} {
            # A clock gate's enable is no clock input
            if {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] ne "CLK"} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    restitch_walk [$output getNet] [expr {$depth + 1}]
                }
            }
        }
    }
}

# The scan element that a net feeds, through buffers and inverters: a scan
# flop's SI, a hardened block's scan input, or a scan_out port.
# Returns {kind object pin}, pin being the iterm or bterm of the element.
proc restitch_next {net} {
    set frontier [list $net]
    set found {}
    set steps 0
    while {[llength $frontier]} {
        set current [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        if {[incr steps] > 4096} {
            error "scan restitch: more than 4096 nets searched after [$net getName]"
        }
        foreach bterm [$current getBTerms] {
            if {[string match "scan_out*" [$bterm getName]]} {
                lappend found [list port $bterm $bterm]
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[restitch_is_scan_flop $master] && $pin eq "SI"} {
                lappend found [list flop $inst $iterm]
            } elseif {[$master isBlock] && [string match "scan_in*" $pin]} {
                lappend found [list block $iterm $iterm]
            } elseif {[regexp {^(CK)?(BUF|INV)|^HB} [$master getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend frontier [$output getNet]
                    }
                }
            }
        }
    }
    if {[llength $found] != 1} {
        error "scan restitch: [llength $found] scan elements after net [$net getName]: $found"
    }
    return [lindex $found 0]
}

# What a scan_out port is reconnected by: the input of the furthest buffer
# or inverter in the run of single-load cells that drives it, or the port
proc restitch_tail_sink {port} {
    set sink $port
    while 1 {
        set net [$sink getNet]
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] != 2} {
            return $sink
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || ![regexp {^(CK)?(BUF|INV)|^HB} [[[$driver getInst] getMaster] getName]]} {
            return $sink
        }
        set input ""
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set input $iterm
            }
        }
        if {$input eq ""} {
            return $sink
        }
        set sink $input
    }
}
# A block's scan output that belongs to the scan input it was entered by
proc restitch_block_output {iterm} {
    set pin [[$iterm getMTerm] getName]
    regsub {^scan_in} $pin scan_out out_pin
    set output [[$iterm getInst] findITerm $out_pin]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        error "scan restitch: no net on [[$iterm getInst] getName]/$out_pin"
    }
    return $output
}

proc restitch_scan_chains {chain_count} {
    set block [ord::get_db_block]
    set ranked [restitch_tree_ranks $block]
    puts "scan restitch: $ranked scan flops ranked along the clock tree"

    set total_before 0
    set total_after 0
    set leaf_hops_before 0
    set leaf_hops_after 0
    set flops_seen 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set port [$block findBTerm "scan_in\[$chain\]"]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            error "scan restitch: no net on scan_in\[$chain\]"
        }

        # The chain as stitched: flops in order, its block, its end
        set flops {}
        set block_entry ""
        set block_index -1
        set net [$port getNet]
        set sinks {}
        while 1 {
            lassign [restitch_next $net] kind object sink
            if {[llength $sinks] == 0} {
                set head_net [$sink getNet]
            }
            lappend sinks $sink
            if {$kind eq "port"} {
                break
            } elseif {$kind eq "block"} {
                if {$block_entry ne ""} {
                    error "scan restitch: chain $chain passes two blocks"
                }
                set block_entry $object
                set block_index [llength $flops]
                set net [[restitch_block_output $object] getNet]
            } else {
                if {![dict exists $::restitch_rank [$object getName]]} {
                    error "scan restitch: [$object getName] on chain $chain is not below the clock tree"
                }
                lappend flops $object
                set output [$object findITerm QN]
                set net [$output getNet]
                if {$net eq "NULL"} {
                    error "scan restitch: [$object getName] has no QN net"
                }
            }
            if {[llength $flops] > 100000} {
                error "scan restitch: chain $chain does not end"
            }
        }
        incr flops_seen [llength $flops]

        # Old wire and leaf changes
        set head_xy [restitch_xy $port]
        set tail_port [$block findBTerm "scan_out\[$chain\]"]
        set tail_xy [restitch_xy $tail_port]
        set measure {
            set length 0
            set leaf_changes 0
            set previous $head_xy
            set previous_leaf ""
            set index 0
            foreach inst $order {
                if {$index == $insert_at && $block_entry ne ""} {
                    set length [expr {$length + [restitch_distance $previous [restitch_xy $block_entry]]}]
                    set previous [restitch_xy [restitch_block_output $block_entry]]
                    set previous_leaf ""
                }
                set here [lrange [$inst getLocation] 0 1]
                set length [expr {$length + [restitch_distance $previous $here]}]
                set leaf [dict get $::restitch_leaf [$inst getName]]
                if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
                    incr leaf_changes
                }
                set previous $here
                set previous_leaf $leaf
                incr index
            }
            if {$insert_at == [llength $order] && $block_entry ne ""} {
                set length [expr {$length + [restitch_distance $previous [restitch_xy $block_entry]]}]
                set previous [restitch_xy [restitch_block_output $block_entry]]
            }
            set length [expr {$length + [restitch_distance $previous $tail_xy]}]
        }
        set order $flops
        set insert_at $block_index
        eval $measure
        set before_length $length
        set before_changes $leaf_changes
        incr leaf_hops_before $leaf_changes

        # New order: tree rank, in whichever direction starts nearer the port
        set ranked_flops {}
        foreach inst $flops {
            lappend ranked_flops [list $inst [dict get $::restitch_rank [$inst getName]]]
        }
        set forward {}
        foreach entry [lsort -integer -index 1 $ranked_flops] {
            lappend forward [lindex $entry 0]
        }
        set best_order ""
        foreach candidate [list $forward [lreverse $forward]] {
            set order $candidate
            set candidate_insert [llength $order]
            if {$block_entry ne ""} {
                # Where the block adds the least wire
                set in_xy [restitch_xy $block_entry]
                set out_xy [restitch_xy [restitch_block_output $block_entry]]
                set points [list $head_xy]
                foreach inst $order {
                    lappend points [lrange [$inst getLocation] 0 1]
                }
                lappend points $tail_xy
                set least ""
                # The block never ends a chain. Its scan output comes late in
                # the cycle, and the path from it to the port is timed in the
                # functional mode too.
                for {set index 0} {$index < [llength $order]} {incr index} {
                    set a [lindex $points $index]
                    set b [lindex $points [expr {$index + 1}]]
                    set cost [expr {[restitch_distance $a $in_xy] + [restitch_distance $out_xy $b] - [restitch_distance $a $b]}]
                    if {$least eq "" || $cost < $least} {
                        set least $cost
                        set candidate_insert $index
                    }
                }
            }
            set insert_at $candidate_insert
            eval $measure
            if {$best_order eq "" || $length < $best_length} {
                set best_order $order
                set best_insert $insert_at
                set best_length $length
                set best_changes $leaf_changes
            }
        }
        incr leaf_hops_after $best_changes
        set total_before [expr {$total_before + $before_length}]
        set total_after [expr {$total_after + $best_length}]

        # Rewire: every scan input of the old chain is detached first
        set tail_sink [restitch_tail_sink $tail_port]
        foreach sink [lrange $sinks 0 end-1] {
            $sink disconnect
        }
        $tail_sink disconnect
        set previous $head_net
        set index 0
        foreach inst $best_order {
            if {$index == $best_insert && $block_entry ne ""} {
                $block_entry connect $previous
                set previous [[restitch_block_output $block_entry] getNet]
            }
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
            incr index
        }
        if {$best_insert == [llength $best_order] && $block_entry ne ""} {
            $block_entry connect $previous
            set previous [[restitch_block_output $block_entry] getNet]
        }
        $tail_sink connect $previous
        puts [format "scan restitch: chain %d, %d flops, leaf changes %d -> %d, wire %.0f -> %.0f um" \
            $chain [llength $flops] $before_changes $best_changes \
            [expr {$before_length / 1000.0}] [expr {$best_length / 1000.0}]]
    }
    if {$flops_seen != $ranked} {
        error "scan restitch: chains hold $flops_seen flops, the tree $ranked"
    }
    puts [format "scan restitch: leaf changes %d -> %d, wire %.0f -> %.0f um" \
        $leaf_hops_before $leaf_hops_after [expr {$total_before / 1000.0}] [expr {$total_after / 1000.0}]]
    restitch_rename_port_nets $block
}

# A net that keeps a port's name after the port has moved to another net,
# such as a block's scan output that the RTL tied to scan_out, is written
# out as a second driver of that port. Such nets take a name of their own.
proc restitch_rename_port_nets {block} {
    set renamed {}
    foreach net [$block getNets] {
        set name [$net getName]
        set port [$block findBTerm $name]
        if {$port eq "NULL" || [$port getNet] eq $net} {
            continue
        }
        set new_name "scan_chain_net_[regsub -all {[^A-Za-z0-9_]} $name _]"
        if {[$block findNet $new_name] ne "NULL"} {
            error "scan restitch: $new_name exists already"
        }
        $net rename $new_name
        lappend renamed "$name -> $new_name"
    }
    puts "scan restitch: [llength $renamed] nets renamed apart from ports: $renamed"
}
