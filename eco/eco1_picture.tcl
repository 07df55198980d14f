# Picture of the region that ECO 1 changed, with the spares it took in red
# and the free ones in blue

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF)

# Spares in microns, apart by whether the change took them: a taken spare
# has no input left on a spare tie
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
proc micron_box {inst} {
    set box [$inst getBBox]
    set scale $::scale
    return [list [expr {[$box xMin] / double($scale)}] [expr {[$box yMin] / double($scale)}] \
        [expr {[$box xMax] / double($scale)}] [expr {[$box yMax] / double($scale)}]]
}
set boxes {}
set free_boxes {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    set tied 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && [string match spare_*_tie_*_lo [$net getName]]} {
            set tied 1
        }
    }
    if {$tied} {
        lappend free_boxes {*}[micron_box $inst]
    } else {
        lappend boxes {*}[micron_box $inst]
    }
}
if {![llength $boxes]} {
    error "no spare is taken in $::env(DEF)"
}

# The region around nine in ten of the taken spares, drawn without wires,
# supply mesh and fill
set xs {}
set ys {}
foreach {x0 y0 x1 y1} $boxes {
    lappend xs $x0
    lappend ys $y0
}
set xs [lsort -real $xs]
set ys [lsort -real $ys]
set count [llength $xs]
set low [expr {int(0.05 * $count)}]
set high [expr {int(0.95 * $count)}]
set left [lindex $xs $low]
set right [lindex $xs $high]
set bottom [lindex $ys $low]
set top [lindex $ys $high]
lassign [ord::get_die_area] die_left die_bottom die_right die_top
set margin 10
set left [expr {max($die_left, $left - $margin)}]
set bottom [expr {max($die_bottom, $bottom - $margin)}]
set right [expr {min($die_right, $right + $margin)}]
set top [expr {min($die_top, $top + $margin)}]
set resolution 0.1
set plain $::env(IMAGE).plain.png
save_image -resolution $resolution -area [list $left $bottom $right $top] \
    -display_option {{Shape Types/Routing/*} false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} \
    -display_option {Misc/Instances/Names false} \
    $plain

# Each spare as a box, at least three pixels wide
proc rectangles {boxes} {
    set draw {}
    foreach {x0 y0 x1 y1} $boxes {
        if {$x1 < $::left || $x0 > $::right || $y1 < $::bottom || $y0 > $::top} {
            continue
        }
        set px0 [expr {round(($x0 - $::left) / $::resolution)}]
        set py0 [expr {round(($::top - $y1) / $::resolution)}]
        set px1 [expr {max($px0 + 3, round(($x1 - $::left) / $::resolution))}]
        set py1 [expr {max($py0 + 3, round(($::top - $y0) / $::resolution))}]
        append draw "rectangle $px0,$py0 $px1,$py1 "
    }
    return $draw
}
set free_draw [rectangles $free_boxes]
if {$free_draw eq ""} {
    set free_draw "point 0,0"
}
exec convert $plain -fill none -stroke blue -strokewidth 2 -draw $free_draw \
    -stroke red -draw [rectangles $boxes] $::env(IMAGE)
file delete $plain
set inside 0
foreach {x0 y0 x1 y1} $boxes {
    if {$x0 >= $left && $x1 <= $right && $y0 >= $bottom && $y1 <= $top} {
        incr inside
    }
}
puts "eco picture: $inside of [expr {[llength $boxes] / 4}] taken spares in [format %.1f [expr {$right - $left}]] x [format %.1f [expr {$top - $bottom}]] um"

