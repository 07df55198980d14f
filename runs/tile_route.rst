Tile: clock tree, routing and sign-off
======================================

The placed tile (R2) went through the clock tree, routing and fill to GDS
in about a minute. The tree uses LVT buffers only (BUFx4, BUFx8, BUFx12),
skew bounded to 20 ps and M5 clock wires; setup is repaired at SS and hold
at FF with both corners loaded.

============================  ========  ========  ===========
Stage                         Setup     Hold FF   Note
============================  ========  ========  ===========
after the tree                +20.6     +8.05     tree skew 5 ps, latency 173-178 ps
global route                  +18.3     +8.06     no overflow
final, extracted at SS        +21.2     +22.0 SS  0 router violations
sign-off                      +27.7     +8.1
============================  ========  ========  ===========

The first whole sign-off run failed two checks. ``structure`` found
``scan_out[0]`` and ``scan_out[1]`` each with a second driver: the scan
stitch moved the ports onto the chains but left the buffers that tied them
low in the RTL on dangling nets named like the ports. The clock-tree stage
now removes cells that drive nothing (three here). ``record`` failed for
want of a row in ``runs/signoff.csv``, which ``--record`` then wrote. The
second whole run gave SIGNOFF PASS in 21 minutes.

Not checked in full: the DRC deck looks at 36 of the tile's 40 windows per
run; three draws passed, and whether together they cover
every window was not checked. The ``rtl`` check rests on 20,000 random cycles for 885 of
5,236 compare points (mostly the power squares). The kit has no antenna
rules, so ``antenna`` is N/A.
