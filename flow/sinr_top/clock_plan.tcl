# sinr_top clock structure around the tree builder

set sram_masters {fakeram_256x128 fakeram7_64x256}
set sram_clock_lead 60
set sram_clock_buffer BUFx8_ASAP7_75t_L
set sram_neighbour_radius 40
set sram_branch_reach 100
set sram_branch_delay 32
# A branch that comes out more than sram_lead_tolerance short of the lead
# is moved once, to a tap chosen with its own measured delay, which changes
# by about sram_branch_delay_per_um for each um of distance to the tap
# (a fit over the 24 branches of one run).
set sram_lead_tolerance 20
set sram_branch_delay_per_um 0.3

proc sram_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[lsearch -exact $::sram_masters [[$inst getMaster] getName]] >= 0} {
            lappend found $inst
        }
    }
    return $found
}

# Latest rising clock arrival at a pin in one corner (ps)
proc clock_arrival {pin_name corner} {
    sta::redirect_string_begin
    report_arrival -scene $corner -digits 3 [get_pins $pin_name]
    set text [sta::redirect_string_end]
    if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        error "no rising clock arrival at $pin_name: $text"
    }
    return $late
}

proc pin_xy {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Register clock pins and their places, once the tree is built
proc collect_registers {} {
    set ::registers {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [$master getType] ne "CORE" || [string match ICG* [$master getName]]} {
            continue
        }
        set iterm [$inst findITerm CLK]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend ::registers [list [$inst getName] {*}[pin_xy $iterm]]
        }
    }
}

# Mean arrival of the registers within sram_neighbour_radius of a point
proc neighbour_arrival {x y corner} {
    set reach [expr {$::sram_neighbour_radius * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set sum 0.0
    set count 0
    foreach entry $::registers {
        lassign $entry name rx ry
        if {abs($rx - $x) + abs($ry - $y) <= $reach} {
            set sum [expr {$sum + [clock_arrival $name/CLK $corner]}]
            incr count
        }
    }
    if {$count == 0} {
        error "no registers within $::sram_neighbour_radius um of ($x, $y)"
    }
    return [list [expr {$sum / $count}] $count]
}

# SRAM clock branch
# The tree builder would put the 24 SRAMs on one macro tree with the tiles,
# well ahead of the registers around them. We take their clock pins off
# before the tree and hang each on the register tree afterwards, through a
# buffer of its own, at the tap whose arrival at FF puts the macro
# sram_clock_lead ahead of the registers within sram_neighbour_radius. The
# tiles stay on the tree, which drives their clock pins early by the
# insertion delay that their views give.
proc detach_sram_clocks {} {
    set count 0
    foreach inst [sram_instances] {
        set iterm [$inst findITerm clk]
        if {[$iterm getNet] eq "NULL"} {
            error "[$inst getName] has no clock"
        }
        $iterm disconnect
        incr count
    }
    puts "clock plan: $count SRAM clock pins taken off the clock for the tree"
    if {$count != 24} {
        error "clock plan expects 24 SRAMs, found $count"
    }
}

proc attach_sram_clocks {} {
    set block [ord::get_db_block]
    set microns [$block getDbUnitsPerMicron]
    set clock_net [[$block findBTerm clk] getNet]
    estimate_parasitics -placement

    # Inputs of the ungated tree's buffers, with their places and arrivals
    set taps {}
    set queue [list $clock_net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^BUF} [[$inst getMaster] getName]]} {
                continue
            }
            lappend taps [list $net [$inst getName]/A [clock_arrival [$inst getName]/A FF] {*}[pin_xy $iterm]]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    puts "clock plan: [llength $taps] buffer inputs in the ungated tree"

    collect_registers

    # A buffer for each SRAM, fed from the net that gives the lead
    set buffer_master [[ord::get_db] findMaster $::sram_clock_buffer]
    set index 0
    set plan {}
    set branches [dict create]
    foreach inst [sram_instances] {
        set sram_pin [$inst findITerm clk]
        lassign [pin_xy $sram_pin] x y

        lassign [neighbour_arrival $x $y FF] neighbours count
        set target [expr {$neighbours - $::sram_clock_lead}]

        # The branch buffer with its wire takes about sram_branch_delay at FF
        # (36 to 44 ps with BUFx4 in the first trial). A net
        # takes at most two branches, so that no upper net gets long stubs.
        set best ""
        set best_cost 1e9
        foreach entry $taps {
            lassign $entry net pin arrival px py
            set reach [expr {(abs($px - $x) + abs($py - $y)) / double($microns)}]
            if {$reach > $::sram_branch_reach || [dict exists $branches $net] && [dict get $branches $net] >= 2} {
                continue
            }
            set cost [expr {abs($arrival + $::sram_branch_delay - $target) + 0.2 * $reach}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best [list $net $arrival $reach]
            }
        }
        if {$best eq ""} {
            error "no tree buffer within $::sram_branch_reach um of [$inst getName]"
        }
        dict incr branches [lindex $best 0]
        lassign $best net arrival reach

        set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
        set branch [odb::dbNet_create $block sram_clock_$index]
        $branch setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $branch
        $sram_pin connect $branch
        $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] $y
        $buffer setPlacementStatus PLACED
        lappend plan [list [$inst getName] $index $neighbours $count [$net getName] $arrival $reach]
        incr index
    }
    set_dont_touch [get_cells sram_clock_buffer_*]
    detailed_placement

    # Late branches, measured and moved once
    estimate_parasitics -placement
    set moved {}
    set corrected {}
    foreach entry $plan {
        lassign $entry name index neighbours count net_name arrival reach
        set sram_ff [clock_arrival $name/clk FF]
        if {$neighbours - $sram_ff >= $::sram_clock_lead - $::sram_lead_tolerance} {
            lappend corrected $entry
            continue
        }
        set measured [expr {$sram_ff - $arrival}]
        set target [expr {$neighbours - $::sram_clock_lead}]
        lassign [pin_xy [[$block findInst $name] findITerm clk]] x y
        set best ""
        set best_cost 1e9
        foreach tap $taps {
            lassign $tap net tap_pin tap_arrival px py
            set tap_reach [expr {(abs($px - $x) + abs($py - $y)) / double($microns)}]
            if {$tap_reach > $::sram_branch_reach || [$net getName] ne $net_name && [dict exists $branches $net] && [dict get $branches $net] >= 2} {
                continue
            }
            set estimate [expr {$measured + $::sram_branch_delay_per_um * ($tap_reach - $reach)}]
            set cost [expr {abs($tap_arrival + $estimate - $target) + 0.2 * $tap_reach}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best [list $net $tap_arrival $tap_reach]
            }
        }
        lassign $best net tap_arrival tap_reach
        if {$best eq "" || [$net getName] eq $net_name} {
            lappend corrected $entry
            continue
        }
        set old_net [$block findNet $net_name]
        dict incr branches $old_net -1
        dict incr branches $net
        set input [[$block findInst sram_clock_buffer_$index] findITerm A]
        unset_dont_touch [get_cells sram_clock_buffer_$index]
        $input disconnect
        $input connect $net
        set_dont_touch [get_cells sram_clock_buffer_$index]
        lappend moved [format "%s %.1f ps late, %s to %s" $name [expr {$::sram_clock_lead - $neighbours + $sram_ff}] $net_name [$net getName]]
        lappend corrected [list $name $index $neighbours $count [$net getName] $tap_arrival $tap_reach]
    }
    set plan $corrected
    puts "clock plan: [llength $moved] late SRAM branches moved: [join $moved {; }]"

    # Arrivals as built
    estimate_parasitics -placement
    puts "clock plan: SRAM clock arrivals (ps)"
    puts [format "%-30s %-22s %8s %8s %8s %8s %8s %8s %6s" SRAM "fed from" "tap FF" "reach" "buf in" "regs FF" "sram FF" "lead FF" "lead SS"]
    set least_lead_ss 1e9
    set least_lead_ff 1e9
    foreach entry $plan {
        lassign $entry name index neighbours count net arrival reach
        set sram_ff [clock_arrival $name/clk FF]
        set sram_ss [clock_arrival $name/clk SS]
        lassign [pin_xy [[$block findInst $name] findITerm clk]] x y
        set lead_ff [expr {$neighbours - $sram_ff}]
        set lead_ss [expr {[lindex [neighbour_arrival $x $y SS] 0] - $sram_ss}]
        set least_lead_ff [expr {min($least_lead_ff, $lead_ff)}]
        set least_lead_ss [expr {min($least_lead_ss, $lead_ss)}]
        set buffer_in [clock_arrival sram_clock_buffer_$index/A FF]
        puts [format "%-30s %-22s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %6.1f" $name $net $arrival $reach $buffer_in $neighbours $sram_ff $lead_ff $lead_ss]
    }
    puts [format "clock plan: least SRAM lead %.1f ps at FF, %.1f ps at SS" $least_lead_ff $least_lead_ss]
}

# Tiles: how far each clock pin leads the registers in front of it
proc report_tile_clocks {} {
    collect_registers
    puts "clock plan: tile clock pins against the registers within $::sram_neighbour_radius um (ps)"
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "sinr_tile"} {
            continue
        }
        lassign [pin_xy [$inst findITerm clk]] x y
        set line [format "%-8s" [$inst getName]]
        foreach corner {SS FF} {
            set pin [clock_arrival [$inst getName]/clk $corner]
            set neighbours [lindex [neighbour_arrival $x $y $corner] 0]
            append line [format "  %s pin %6.1f regs %6.1f lead %6.1f" $corner $pin $neighbours [expr {$neighbours - $pin}]]
        }
        puts $line
    }
}
