# The libraries of both corners and the previous stage's database, as the
# stages from the clock tree on load them: repair works at SS and FF at once.

define_corners SS FF
foreach corner {SS FF} {
    foreach lib [concat $::env(LIBS_$corner) $::env(MACRO_LIBS_$corner)] {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(STAGE_IN)

# The stage gate takes a hold figure only from a log that names its corners
puts "corners: SS FF"
