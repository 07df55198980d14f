# Picture of a placed or routed level, drawn from its DEF

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF)

# A level with macros is drawn without its wires, supply mesh, fill and
# names, so that the macros and the placed cells show. Cells are drawn with
# their pins only at 0.05 um a pixel or finer, and an image is at most 7,200
# pixels wide, so the level is drawn in two halves that are put side by side.
if {$::env(MACRO_LEFS) ne ""} {
    lassign [ord::get_die_area] left bottom right top
    set margin 3
    set middle [expr {($left + $right) / 2}]
    set halves {}
    foreach {from to} [list [expr {$left - $margin}] $middle $middle [expr {$right + $margin}]] {
        set half $::env(IMAGE).[llength $halves].png
        save_image -resolution 0.05 -area [list $from [expr {$bottom - $margin}] $to [expr {$top + $margin}]] \
            -display_option {{Shape Types/Routing/*} false} \
            -display_option {Nets/Power false} \
            -display_option {Nets/Ground false} \
            -display_option {Instances/Physical/* false} \
            -display_option {Misc/Instances/Names false} \
            $half
        lappend halves $half
    }
    exec convert {*}$halves +append +repage $::env(IMAGE)
    file delete {*}$halves
} else {
    save_image -resolution 0.08 $::env(IMAGE)
}
