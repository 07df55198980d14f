# sinr_top clock structure around the tree builder

set sram_masters {fakeram_256x128 fakeram7_64x256}
set sram_clock_buffer BUFx8_ASAP7_75t_L
set sram_neighbour_radius 40
set sram_branch_reach 100

# Lead of an SRAM clock over the registers around it (ps). At FF it meets the
# macro's 50 ps input hold. At SS the read data's hold binds instead: the
# data come 196 ps after the clock (218 ps derated by 0.9), and in R13 a lead
# of 146 ps missed hold at SS by 30 ps, so the SS lead is aimed well short of
# 116 ps.
set sram_clock_lead {SS 90 FF 60}

# Branch delay assumed for the first choice of tap (ps); the second choice
# uses each branch's measured delay
set macro_branch_delay {SS 50 FF 32}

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
# buffer of its own, at the tap whose arrivals at SS and FF put the macro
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

# Inputs of the buffers in the ungated tree, with their places
proc ungated_tree_inputs {} {
    set inputs {}
    set queue [list [[[ord::get_db_block] findBTerm clk] getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^BUF} [[$inst getMaster] getName]]} {
                continue
            }
            lappend inputs [list $net [$inst getName]/A {*}[pin_xy $iterm]]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $inputs
}

# Clock branches of macros: each macro clock pin gets a buffer of its own,
# fed from the tree buffer whose arrivals at SS and FF, with the branch's
# delay, come closest to the leads asked of it over the registers within
# radius. A net feeds at most two branches, so that no upper net gets long
# stubs. The first choice assumes macro_branch_delay; the second uses each
# branch's measured delay.
proc attach_macro_clocks {label macros buffer_master radius reach} {
    set block [ord::get_db_block]
    set microns [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $buffer_master]
    set corners {SS FF}
    set saved $::sram_neighbour_radius
    set ::sram_neighbour_radius $radius
    estimate_parasitics -placement
    collect_registers

    set inputs {}
    foreach entry [ungated_tree_inputs] {
        lassign $entry net pin x y
        lappend inputs [list $net $x $y [lmap corner $corners {clock_arrival $pin $corner}]]
    }
    puts "clock plan: [llength $inputs] buffer inputs in the ungated tree"

    # Arrivals each macro clock pin should have
    set targets {}
    foreach entry $macros {
        lassign $entry inst pin leads
        lassign [pin_xy [$inst findITerm $pin]] x y
        set goal {}
        set neighbours {}
        foreach corner $corners {
            set arrival [lindex [neighbour_arrival $x $y $corner] 0]
            lappend neighbours $arrival
            lappend goal [expr {$arrival - [dict get $leads $corner]}]
        }
        lappend targets [list $inst $pin $x $y $goal $neighbours $leads]
    }

    set delays [dict create]
    foreach entry $targets {
        dict set delays [[lindex $entry 0] getName] [lmap corner $corners {dict get $::macro_branch_delay $corner}]
    }
    set index 0
    set buffers [dict create]
    for {set pass 0} {$pass < 2} {incr pass} {
        set branches [dict create]
        foreach entry $targets {
            lassign $entry inst pin x y goal
            set name [$inst getName]
            set best ""
            set best_cost 1e9
            foreach input $inputs {
                lassign $input net px py arrivals
                set distance [expr {(abs($px - $x) + abs($py - $y)) / double($microns)}]
                if {$distance > $reach || [dict exists $branches $net] && [dict get $branches $net] >= 2} {
                    continue
                }
                set cost [expr {0.2 * $distance}]
                foreach arrival $arrivals delay [dict get $delays $name] wanted $goal {
                    set cost [expr {$cost + abs($arrival + $delay - $wanted)}]
                }
                if {$cost < $best_cost} {
                    set best_cost $cost
                    set best $net
                }
            }
            if {$best eq ""} {
                error "no tree buffer within $reach um of $name"
            }
            dict incr branches $best
            if {![dict exists $buffers $name]} {
                set buffer [odb::dbInst_create $block $master ${label}_clock_buffer_$index]
                set branch [odb::dbNet_create $block ${label}_clock_$index]
                $branch setSigType CLOCK
                [$buffer findITerm Y] connect $branch
                [$inst findITerm $pin] connect $branch
                $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
                $buffer setPlacementStatus PLACED
                dict set buffers $name [$buffer getName]
                incr index
            } else {
                set buffer [$block findInst [dict get $buffers $name]]
                unset_dont_touch [get_cells [$buffer getName]]
                [$buffer findITerm A] disconnect
            }
            [$buffer findITerm A] connect $best
            set_dont_touch [get_cells [$buffer getName]]
        }
        detailed_placement
        estimate_parasitics -placement
        foreach entry $targets {
            lassign $entry inst pin
            set name [$inst getName]
            set buffer [dict get $buffers $name]
            dict set delays $name [lmap corner $corners {expr {[clock_arrival $name/$pin $corner] - [clock_arrival $buffer/A $corner]}}]
        }
    }

    # Arrivals as built
    puts "clock plan: $label clock arrivals (ps)"
    puts [format "%-30s %-26s %8s %8s %8s %8s %8s %8s" $label "fed from" "regs SS" "pin SS" "lead SS" "regs FF" "pin FF" "lead FF"]
    set least [dict create SS 1e9 FF 1e9]
    set most [dict create SS -1e9 FF -1e9]
    foreach entry $targets {
        lassign $entry inst pin x y goal neighbours
        set name [$inst getName]
        set buffer [$block findInst [dict get $buffers $name]]
        set line [format "%-30s %-26s" $name [[[$buffer findITerm A] getNet] getName]]
        foreach corner $corners arrival $neighbours {
            set at [clock_arrival $name/$pin $corner]
            set lead [expr {$arrival - $at}]
            dict set least $corner [expr {min([dict get $least $corner], $lead)}]
            dict set most $corner [expr {max([dict get $most $corner], $lead)}]
            append line [format " %8.1f %8.1f %8.1f" $arrival $at $lead]
        }
        puts $line
    }
    puts [format "clock plan: %s leads %.1f to %.1f ps at SS, %.1f to %.1f ps at FF" $label \
        [dict get $least SS] [dict get $most SS] [dict get $least FF] [dict get $most FF]]
    set ::sram_neighbour_radius $saved
}

proc attach_sram_clocks {} {
    set macros [lmap inst [sram_instances] {list $inst clk $::sram_clock_lead}]
    attach_macro_clocks sram $macros $::sram_clock_buffer $::sram_neighbour_radius $::sram_branch_reach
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
