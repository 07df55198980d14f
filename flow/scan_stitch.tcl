# Scan chains stitched by location after the first global placement

source flow/open.tcl

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set band_height [expr {4 * 270}]

proc pin_xy {object} {
    if {[$object getTypeName] eq "dbBTerm"} {
        set box [$object getBBox]
        return [list [$box xMin] [$box yMin]]
    }
    return [lrange [$object getAvgXY] 1 2]
}

proc pin_x {object} {
    return [lindex [pin_xy $object] 0]
}

# Threads flops onto a chain from a net, and returns the net of the last QN
proc thread_flops {block previous insts} {
    foreach inst $insts {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_[$inst getName]"]
            $output connect $previous
        }
    }
    return $previous
}

# Scan flops and their places
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        if {![$inst isPlaced]} {
            error "scan flop [$inst getName] is not placed"
        }
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
}
if {[llength $flops] < $chain_count} {
    error "[llength $flops] scan flops for $chain_count chains"
}

# Each chain runs from its scan_in port to its scan_out port. Where the RTL
# already threads a hardened block between the two, our flops go in on both
# sides of it.
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
        error "no port scan_in\[$chain\]"
    }
    set head [$port getNet]
    set sinks {}
    foreach iterm [$head getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    set target [expr {[llength $sinks] ? [pin_x [lindex $sinks 0]] : [pin_x $port]}]
    lappend chains [list $chain $head $sinks $target]
}
set chains [lsort -integer -index 3 $chains]

# Equal slices by x, west to east, given to the chains in the order of their targets
set flops [lsort -integer -index 1 $flops]
set per_chain [expr {int(ceil([llength $flops] / double($chain_count)))}]
set slice 0
foreach entry $chains {
    lassign $entry chain head sinks target
    set members [lrange $flops [expr {$slice * $per_chain}] [expr {($slice + 1) * $per_chain - 1}]]
    incr slice

    # North through the slice's west half, south through its east half, each
    # in bands that alternate direction, so the chain ends near its start.
    set split [lindex $members [expr {[llength $members] / 2}] 1]
    set up {}
    set down {}
    foreach flop $members {
        lassign $flop inst x y
        set band [expr {$y / $band_height}]
        set along [expr {$band % 2 ? -$x : $x}]
        if {$x < $split} {
            lappend up [list $inst $band $along]
        } else {
            lappend down [list $inst [expr {-$band}] [expr {-$along}]]
        }
    }
    set order {}
    foreach half [list $up $down] {
        foreach flop [lsort -integer -index 1 [lsort -integer -index 2 $half]] {
            lappend order [lindex $flop 0]
        }
    }

    # A hardened block goes into the loop where it adds the least wire. Its
    # scan pins then face nearby flops, and its output no longer runs straight
    # to scan_out, which put a die-long path under the port's output delay.
    set tail [$block findBTerm "scan_out\[$chain\]"]
    if {$tail eq "NULL"} {
        error "no port scan_out\[$chain\]"
    }
    # Global placement may have buffered the block's path to the port, so
    # we walk back through one-input cells to find the block.
    set block_out ""
    set block_net ""
    if {[llength $sinks] && [$tail getNet] ne "NULL"} {
        set net [$tail getNet]
        for {set step 0} {$step < 16 && $block_out eq ""} {incr step} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                }
            }
            if {$driver eq ""} {
                break
            }
            set inst [$driver getInst]
            if {[[$inst getMaster] isBlock]} {
                set block_out $driver
                set block_net [$tail getNet]
                break
            }
            set inputs {}
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend inputs $iterm
                }
            }
            if {[llength $inputs] != 1} {
                break
            }
            set net [[lindex $inputs 0] getNet]
        }
    }
    set block_index [llength $order]
    if {$block_out ne ""} {
        lassign [pin_xy [lindex $sinks 0]] in_x in_y
        lassign [pin_xy $block_out] out_x out_y
        set points [list [pin_xy [$block findBTerm "scan_in\[$chain\]"]]]
        foreach inst $order {
            lappend points [$inst getLocation]
        }
        lappend points [pin_xy $tail]
        set best ""
        for {set index 0} {$index <= [llength $order]} {incr index} {
            lassign [lindex $points $index] ax ay
            lassign [lindex $points [expr {$index + 1}]] bx by
            set cost [expr {abs($ax - $in_x) + abs($ay - $in_y) + abs($out_x - $bx) + abs($out_y - $by)
                            - abs($ax - $bx) - abs($ay - $by)}]
            if {$best eq "" || $cost < $best} {
                set best $cost
                set block_index $index
            }
        }
    }

    # Wire the chain
    set previous [thread_flops $block $head [lrange $order 0 [expr {$block_index - 1}]]]
    foreach sink $sinks {
        $sink disconnect
        $sink connect $previous
    }
    if {$block_out ne ""} {
        set previous $block_net
    }
    set previous [thread_flops $block $previous [lrange $order $block_index end]]
    if {[llength $sinks] == 0 || $block_out ne ""} {
        set old [$tail getNet]
        $tail disconnect
        $tail connect $previous
        # RTL ties scan_out low; that tie cell now drives nothing.
        if {$old ne "NULL"} {
            foreach iterm [$old getITerms] {
                set driver [$iterm getInst]
                if {[string match TIE* [[$driver getMaster] getName]]} {
                    odb::dbInst_destroy $driver
                }
            }
            if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
                odb::dbNet_destroy $old
            }
        }
    }
    set report "scan chain $chain: [llength $order] flops, [[lindex $order 0] getName] to [[lindex $order end] getName]"
    if {$block_out ne ""} {
        append report ", [[$block_out getInst] getName] after flop $block_index"
    }
    puts $report
}

source flow/save.tcl
