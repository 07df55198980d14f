# Removes buffers, inverters and ties that drive nothing, with their nets,
# until none is left, and prints their names. Spares are dont_touch and stay.

proc remove_unloaded_cells {} {
    set block [ord::get_db_block]
    set removed {}
    set found 1
    while {$found} {
        set found 0
        foreach inst [$block getInsts] {
            if {![regexp {^(CK)?(BUF|INV)|^TIE} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
                continue
            }
            set loads 0
            set nets {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {![$iterm isOutputSignal] || $net eq "NULL"} {
                    continue
                }
                lappend nets $net
                incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
            }
            if {$loads == 0} {
                lappend removed [$inst getName]
                odb::dbInst_destroy $inst
                foreach net $nets {
                    odb::dbNet_destroy $net
                }
                set found 1
            }
        }
    }
    puts "removed [llength $removed] cells that drive nothing: $removed"
}
