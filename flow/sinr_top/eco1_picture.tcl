# Picture of the region that ECO 1 changed, with its new cells marked

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF)

# Cells of the start layout, by name
set handle [open $::env(START_DEF)]
set start_names [dict create]
foreach {match name} [regexp -all -inline -line {^\s*- (\S+) \S+ \+} [read $handle]] {
    dict set start_names $name 1
}
close $handle

# New cells other than fillers, in microns
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller] || [dict exists $start_names [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    lappend boxes [expr {[$box xMin] / double($scale)}] [expr {[$box yMin] / double($scale)}] \
        [expr {[$box xMax] / double($scale)}] [expr {[$box yMax] / double($scale)}]
}
if {![llength $boxes]} {
    error "no new cells against $::env(START_DEF)"
}

# The region around nine in ten of them, drawn without wires, supply mesh
# and fill; a few repair cells far from the change fall outside it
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

# Each new cell as a red box, at least three pixels wide
set draw {}
foreach {x0 y0 x1 y1} $boxes {
    set px0 [expr {round(($x0 - $left) / $resolution)}]
    set py0 [expr {round(($top - $y1) / $resolution)}]
    set px1 [expr {max($px0 + 3, round(($x1 - $left) / $resolution))}]
    set py1 [expr {max($py0 + 3, round(($top - $y0) / $resolution))}]
    append draw "rectangle $px0,$py0 $px1,$py1 "
}
exec convert $plain -fill none -stroke red -strokewidth 2 -draw $draw $::env(IMAGE)
file delete $plain
set inside 0
foreach {x0 y0 x1 y1} $boxes {
    if {$x0 >= $left && $x1 <= $right && $y0 >= $bottom && $y1 <= $top} {
        incr inside
    }
}
puts "eco picture: $inside of [expr {[llength $boxes] / 4}] new cells in [format %.1f [expr {$right - $left}]] x [format %.1f [expr {$top - $bottom}]] um"

