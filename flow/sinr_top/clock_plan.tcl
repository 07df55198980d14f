# sinr_top clock structure around the tree builder

set sram_masters {fakeram_256x128 fakeram7_64x256}
set sram_clock_buffer BUFx8_ASAP7_75t_L
set sram_neighbour_radius 40

# Farthest tap of an SRAM branch (um). With the gate and buffer in each
# branch, no tap within 100 um of the channel SRAMs at the die's ends came
# early enough: four of them led their registers by 11 to 39 ps at SS and 277
# SRAM inputs missed hold before repair. Taps up to 200 um away left 30.
set sram_branch_reach 200

# Lead of an SRAM clock over the registers around it (ps). At FF it meets the
# macro's 50 ps input hold. At SS the read data's hold binds instead: the
# data come 196 ps after the clock (218 ps derated by 0.9), and in R13 a lead
# of 146 ps missed hold at SS by 30 ps, so the SS lead is aimed well short of
# 116 ps.
set sram_clock_lead {SS 90 FF 60}

# Branch delay assumed for the first choice of tap, gate and buffer (ps);
# the second choice uses each branch's measured delay
set macro_branch_delay {SS 75 FF 48}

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
# well ahead of the registers around them. We take their clock gates off
# before the tree and hang each on the register tree afterwards, at the tap
# whose arrivals at SS and FF put the macro sram_clock_lead ahead of the
# registers within sram_neighbour_radius. The tiles stay on the tree, which
# drives their clock pins early by the insertion delay that their views give.
#
# Each SRAM is clocked through the gate in its wrapper, enabled by its own
# ce. The wrapper's ICGx1 would give the 25 fF macro pin an edge of about
# 180 ps at TT, so a buffer of its own goes between gate and macro, and
# both sit at the macro's clock pin.
proc sram_gate {inst} {
    set net [[$inst findITerm clk] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName] has no clock"
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    error "[$inst getName] is not clocked through a clock gate"
}

proc detach_sram_clocks {} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::sram_clock_buffer]
    set count 0
    foreach inst [sram_instances] {
        set gate [sram_gate $inst]
        set gated [[$inst findITerm clk] getNet]
        [$gate findITerm CLK] disconnect
        $gated setSigType CLOCK

        set buffer [odb::dbInst_create $block $master sram_clock_buffer_$count]
        set branch [odb::dbNet_create $block sram_clock_$count]
        $branch setSigType CLOCK
        [$inst findITerm clk] disconnect
        [$inst findITerm clk] connect $branch
        [$buffer findITerm Y] connect $branch
        [$buffer findITerm A] connect $gated

        lassign [pin_xy [$inst findITerm clk]] x y
        $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
        $buffer setPlacementStatus PLACED
        $gate setLocation [expr {$x - [$master getWidth] / 2 - [[$gate getMaster] getWidth]}] $y
        $gate setPlacementStatus PLACED
        set_dont_touch [get_cells [$buffer getName]]
        lappend ::sram_gates [$inst getName] [$gate getName]
        incr count
    }
    puts "clock plan: $count SRAM clock gates taken off the clock for the tree"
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

# Clock branches of macros: each macro's branch input (the clock pin of the
# gate in front of it) is fed from the tree buffer whose arrivals at SS and
# FF, with the branch's delay, come closest to the leads asked of it over the
# registers within radius. A net feeds at most two branches, so that no
# upper net gets long stubs. The first choice assumes macro_branch_delay; the
# second uses each branch's measured delay.
proc attach_macro_clocks {label macros radius reach} {
    set block [ord::get_db_block]
    set microns [$block getDbUnitsPerMicron]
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
        lassign $entry inst pin leads feed
        lassign [pin_xy [$inst findITerm $pin]] x y
        set goal {}
        set neighbours {}
        foreach corner $corners {
            set arrival [lindex [neighbour_arrival $x $y $corner] 0]
            lappend neighbours $arrival
            lappend goal [expr {$arrival - [dict get $leads $corner]}]
        }
        lappend targets [list $inst $pin $x $y $goal $neighbours $leads $feed]
    }

    set delays [dict create]
    foreach entry $targets {
        dict set delays [[lindex $entry 0] getName] [lmap corner $corners {dict get $::macro_branch_delay $corner}]
    }
    for {set pass 0} {$pass < 2} {incr pass} {
        set branches [dict create]
        foreach entry $targets {
            lassign $entry inst pin x y goal neighbours leads feed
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
            set iterm [[$block findInst [lindex $feed 0]] findITerm [lindex $feed 1]]
            if {[$iterm getNet] ne "NULL"} {
                $iterm disconnect
            }
            $iterm connect $best
        }
        detailed_placement
        estimate_parasitics -placement
        foreach entry $targets {
            lassign $entry inst pin x y goal neighbours leads feed
            set name [$inst getName]
            dict set delays $name [lmap corner $corners {expr {[clock_arrival $name/$pin $corner] - [clock_arrival [join $feed /] $corner]}}]
        }
    }

    # Arrivals as built
    puts "clock plan: $label clock arrivals (ps)"
    puts [format "%-30s %-26s %8s %8s %8s %8s %8s %8s" $label "fed from" "regs SS" "pin SS" "lead SS" "regs FF" "pin FF" "lead FF"]
    set least [dict create SS 1e9 FF 1e9]
    set most [dict create SS -1e9 FF -1e9]
    foreach entry $targets {
        lassign $entry inst pin x y goal neighbours leads feed
        set name [$inst getName]
        set iterm [[$block findInst [lindex $feed 0]] findITerm [lindex $feed 1]]
        set line [format "%-30s %-26s" $name [[$iterm getNet] getName]]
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
    set macros [lmap {name gate} $::sram_gates {list [[ord::get_db_block] findInst $name] clk $::sram_clock_lead [list $gate CLK]}]
    attach_macro_clocks sram $macros $::sram_neighbour_radius $::sram_branch_reach
    set_dont_touch [get_cells [dict values $::sram_gates]]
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
