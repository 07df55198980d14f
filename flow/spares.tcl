# Spare cells in clusters beside the logic they serve, in free sites of the
# placed level, ahead of the clock tree

source flow/open.tcl
source flow/$::env(LEVEL)/spares.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]

# Centres of a region's cells
proc region_points {patterns} {
    set points {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        foreach pattern $patterns {
            if {[string match $pattern $name] && [$inst isPlaced]} {
                set box [$inst getBBox]
                lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
                break
            }
        }
    }
    return $points
}

# Cluster centres by a few rounds of k-means, seeded along the points'
# order in x so that a region's clusters spread over its whole extent
proc cluster_centres {points count} {
    set sorted [lsort -integer -index 0 $points]
    set centres {}
    for {set index 0} {$index < $count} {incr index} {
        lappend centres [lindex $sorted [expr {int(($index + 0.5) * [llength $sorted] / $count)}]]
    }
    for {set round 0} {$round < 12} {incr round} {
        array unset sum
        foreach point $points {
            lassign $point x y
            set best 0
            set best_distance ""
            set index 0
            foreach centre $centres {
                set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
                if {$best_distance eq "" || $distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
                incr index
            }
            if {![info exists sum($best)]} {
                set sum($best) [list 0 0 0]
            }
            lassign $sum($best) sum_x sum_y members
            set sum($best) [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [expr {$members + 1}]]
        }
        set moved {}
        for {set index 0} {$index < $count} {incr index} {
            if {[info exists sum($index)]} {
                lassign $sum($index) sum_x sum_y members
                lappend moved [list [expr {$sum_x / $members}] [expr {$sum_y / $members}]]
            } else {
                lappend moved [lindex $centres $index]
            }
        }
        set centres $moved
    }
    return $centres
}

# Free sites
# Each row keeps the spans that placed cells take, in bins along x.
set row_base ""
set rows_by_y [dict create]
foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    set site_width [[$row getSite] getWidth]
    if {$row_base eq "" || $row_y < $row_base} {
        set row_base $row_y
    }
    dict lappend rows_by_y $row_y [list $row_x [expr {$row_x + [$row getSiteCount] * $site_width}] [$row getOrient]]
}
set bin_width 5000
set cell_spans [dict create]

proc take_span {x0 y0 x1 y1} {
    set first [expr {int(floor(double($y0 - $::row_base) / $::row_height))}]
    set last [expr {int(ceil(double($y1 - $::row_base) / $::row_height)) - 1}]
    for {set index $first} {$index <= $last} {incr index} {
        set row_y [expr {$::row_base + $index * $::row_height}]
        for {set bin [expr {$x0 / $::bin_width}]} {$bin <= $x1 / $::bin_width} {incr bin} {
            dict lappend ::cell_spans $row_y,$bin [list $x0 $x1]
        }
    }
}

foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isFiller]} {
        continue
    }
    set box [$inst getBBox]
    take_span [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    take_span [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# The free site nearest to a point for a cell of the given width, within a
# radius, as {x y orient cost}, or an empty list
proc free_site {x y width radius} {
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
        for {set bin [expr {($x - $radius - $width) / $::bin_width}]} {$bin <= ($x + $radius + $width) / $::bin_width} {incr bin} {
            if {[dict exists $::cell_spans $row_y,$bin]} {
                foreach span [dict get $::cell_spans $row_y,$bin] {
                    lappend forbidden [list [expr {[lindex $span 0] - $width}] [lindex $span 1]]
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

set site_radius 60000
proc place_near {inst x y} {
    set width [[$inst getMaster] getWidth]
    set site [free_site $x $y $width $::site_radius]
    if {$site eq {}} {
        error "spares: no free site within $::site_radius of $x $y for [$inst getName]"
    }
    lassign $site site_x site_y orient
    $inst setOrient $orient
    $inst setLocation $site_x $site_y
    $inst setPlacementStatus PLACED
    take_span $site_x $site_y [expr {$site_x + $width}] [expr {$site_y + $::row_height}]
}

# Scan flops with their places, and the flop that follows each in its chain
set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend scan_flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}

proc scan_successor {flop} {
    set found ""
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            set found $iterm
        }
    }
    return $found
}

# A spare flop goes into the chain behind the nearest scan flop
proc stitch_after_nearest {spare} {
    set box [$spare getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set ranked {}
    foreach entry $::scan_flops {
        lassign $entry flop flop_x flop_y
        lappend ranked [list [expr {abs($flop_x - $x) + abs($flop_y - $y)}] $flop]
    }
    foreach candidate [lsort -integer -index 0 $ranked] {
        set flop [lindex $candidate 1]
        set successor [scan_successor $flop]
        if {$successor eq ""} {
            continue
        }
        set output [odb::dbNet_create $::block "[$spare getName]_qn"]
        [$spare findITerm QN] connect $output
        [$spare findITerm SI] connect [[$flop findITerm QN] getNet]
        $successor disconnect
        $successor connect $output
        return
    }
    error "spares: no scan flop to follow for [$spare getName]"
}

# Ties with at most this many inputs each
set tie_fanout 16

proc tie_net {name x y} {
    set master [$::db findMaster TIELOx1_ASAP7_75t_L]
    set inst [odb::dbInst_create $::block $master $name]
    set net [odb::dbNet_create $::block ${name}_lo]
    [$inst findITerm L] connect $net
    $inst setDoNotTouch 1
    place_near $inst $x $y
    lappend ::tie_nets $net
    return $net
}

# One cluster: flops first, then gates, each in the free site nearest the
# centre, every data input on a tie of the cluster, flops on the clock, the
# scan enable and a chain
proc add_cluster {region index centre kit} {
    lassign $centre centre_x centre_y
    set cells {}
    foreach {type count} $kit {
        set master [$::db findMaster ${type}_ASAP7_75t_L]
        if {$master eq "NULL"} {
            error "spares: no cell $type"
        }
        for {set number 0} {$number < $count} {incr number} {
            lappend cells [odb::dbInst_create $::block $master spare_${region}_${index}_${type}_$number]
        }
    }

    set tie_inputs 0
    set tie ""
    foreach inst $cells {
        place_near $inst $centre_x $centre_y
        set flop [string match SDFH* [[$inst getMaster] getName]]
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {![$iterm isInputSignal] || ($flop && $pin in {SI SE CLK})} {
                continue
            }
            if {$tie eq "" || $tie_inputs >= $::tie_fanout} {
                set tie [tie_net spare_${region}_${index}_tie_[incr ::tie_count] $centre_x $centre_y]
                set tie_inputs 0
            }
            $iterm connect $tie
            incr tie_inputs
        }
        if {$flop} {
            [$inst findITerm CLK] connect $::clock_net
            [$inst findITerm SE] connect $::scan_enable
            stitch_after_nearest $inst
        } else {
            $inst setDoNotTouch 1
        }
    }
    return [llength $cells]
}

# Every region of the level's plan
set tie_count 0
set tie_nets {}
set total 0
foreach {region patterns count kit} $spare_regions {
    set points [region_points $patterns]
    if {[llength $points] < $count} {
        error "spares: region $region has [llength $points] cells for $count clusters"
    }
    set index 0
    foreach centre [cluster_centres $points $count] {
        set added [add_cluster $region $index $centre $kit]
        incr total $added
        puts "spares: $region cluster $index at [lindex $centre 0] [lindex $centre 1], $added cells"
        incr index
    }
}
puts "spares: $total cells and $tie_count ties"
check_placement

# Tie nets are kept from buffering
foreach net $tie_nets {
    $net setDoNotTouch 1
}
global_connect

source flow/save.tcl
