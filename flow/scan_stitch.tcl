# Scan chains stitched by location after the first global placement

source flow/open.tcl

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set band_height [expr {4 * 270}]

proc pin_x {object} {
    if {[$object getTypeName] eq "dbBTerm"} {
        return [[$object getBBox] xMin]
    }
    return [lindex [$object getAvgXY] 1]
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

# Each chain starts at its scan_in port. Where that net already reaches a
# hardened block's scan input, our flops go in ahead of it, else the chain ends
# at the matching scan_out port.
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

    # Wire the chain
    set previous $head
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_[$inst getName]"]
            $output connect $previous
        }
    }
    if {[llength $sinks]} {
        foreach sink $sinks {
            $sink disconnect
            $sink connect $previous
        }
    } else {
        set tail [$block findBTerm "scan_out\[$chain\]"]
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
    puts "scan chain $chain: [llength $order] flops, [[lindex $order 0] getName] to [[lindex $order end] getName]"
}

source flow/save.tcl
