Top: clock plan, SRAM hold and routing
======================================

The top's tree is built with the 24 SRAM clock pins taken off the clock.
After the tree each SRAM gets its own BUFx8, fed from the point in the
tree whose arrival puts the macro about 60 ps ahead of the registers
within 40 um at FF. The tile clock pins are sinks whose arrival is
balanced by the tile's Liberty view, so they lead their feeder registers
by the tile's own insertion delay.

=====================================  ==================  ==================
Figure (runs R7, R8, R9)               FF                  SS
=====================================  ==================  ==================
SRAM clock lead over nearby registers  R7: 48 to 66 ps     R7: 73 to 119 ps
                                       R8: 16.7 to 64.4    R8: 28.9 to 116.6
                                       R9: 16.7 to 63.7    R9: 41.3 to 141.5
tile clock pin lead over feeder regs   R7: 102 to 111 ps   R7: 162 to 181 ps
                                       R8: 90 to 112 ps    R8: 147 to 184 ps
=====================================  ==================  ==================

Design review finding 3. The min-delay report to every SRAM input at FF,
written after the tree and before hold repair
(``build/sinr_top/7_cts.sram_hold.rpt``), showed all 5,328 inputs passing
in R7: worst +15.1 ps, median +52.1 ps, and only 11 of the final hold
buffers sat at SRAM inputs. In R8 (new synthesis after the RTL change, so
a new placement) 111 inputs fail before repair, all of one SRAM
(``u_feeder5.u_channel``): worst -25.0 ps, median of all inputs +47.5 ps.
The plan picked for it a tap 79 um away whose arrival suited a branch of
32 ps, but that branch took 68 ps, so the SRAM leads its registers by
18 ps instead of 60. Hold repair mends those
inputs and sign-off's hold passes. A branch delay growing with the
distance to the tap (31 ps plus 0.3 ps/um, a fit over R8's 24 branches)
was tried and made it worse (least lead 11.0 ps, 185 inputs failing,
routed setup +8.8 ps), so it was not kept. Run R9 instead measures each
branch once it is built and moves those more than 20 ps short of the lead
to the tap that gives the lead with the branch's own measured delay
(corrected by 0.3 ps/um for the new distance). Four branches moved, and
no SRAM input misses hold at FF before repair: worst +0.7 ps, median
+49.9 ps. The moved branches load their new taps, and the least lead is
still 16.7 ps (``u_feeder7.u_channel``, whose best tap was its own).

Hold repair as a whole: with the chains stitched by location before the
tree (run R7), repair added 13,496 buffers after the tree (8,760 BUFx2 and
4,736 BUFx4) and the routed top held 21,794. Of the 3,479 hold misses at FF
before repair, 2,700 were on scan inputs, worst -46 ps. They were not
skew between neighbours (median launch-to-capture arrival difference
-2.8 ps) but the 5% OCV on the clock path that the two flops do not share:
in the worst case two flops 1.9 um apart, under two clock gates of the
ingest buffer, parted at the second level of the tree, and the derated
unshared path cost 26.6 ps after reconvergence credit.

Re-stitching (run R8, ``flow/scan_restitch.tcl``): after the tree each
chain keeps its flops and its tile but visits the flops in the order of a
depth-first walk of the clock tree, taking at each net the sink nearest to
the last flop. Leaf changes along the chains fell from 10,558 to 1,731 and
scan wire rose from 62,846 to 74,074 um (estimate by Manhattan distance).
Scan hops failing hold at FF after the tree fell from 2,700 to 19. Hold
repair then added 4,900 buffers after the tree and 4,645 at global route;
the routed top holds 9,735 hold buffers. With the late SRAM branches moved
(R9), repair adds 4,672 after the tree and the routed top holds 8,940.

What remains is functional: 1,271 register and SRAM inputs below the 8 ps
hold margin at FF after the tree, nearly all between flops under different
clock gates whose data goes straight from one register to the next
(router side to region stages 350, channel word to band stage in a feeder
124, ungated port registers to and from the result stages 220, decoder
write stage to router sides 96, router regions to feeder write stages 80,
and 247 from tile and SRAM outputs). The tree is 270 to 370 ps deep at FF
and the gated branches part near its root, so the OCV on the unshared path
is 20 to 30 ps. A tighter skew limit for the tree builder (15 ps for 40)
was tried on R8's placement and gave 8,806 hold buffers in the routed top
(R8: 9,735), 951 of them from the repair on extracted wires after a routed hold of -1.2 ps at SS; it was
not kept. Gathering each unit's clock gates at their centroid before the
tree, so that the builder would hang them on one leaf (trial on R9's
placement, not kept), gave 10,161 hold buffers in the routed top against
R9's 8,940, and 107 SRAM inputs short of hold before repair again; why it
came out worse was not analysed.

With the tile's denser grid its views moved by fractions of a ps, and the
top was synthesized and placed again from them (R11, 44,306 cells from
synthesis against 44,279). Hold repair after the tree added about the same
as in R9 (4,650), but at global route it found 633 endpoints below the
margin against R9's 369 and added 5,923 buffers, and the routed top held
12,529. Why the global-route stage needed so many more was not analysed.

The layout bars every weak ``*xp*`` cell, and with them the kit's delay
cells HB1xp67 to HB4xp67, so hold repair could only stack BUFx2 and BUFx4.
R12 frees the delay cells for hold repair alone, on R11's placement: repair
after the tree added 2,699 cells (4,650 in R11), and the routed top holds
10,054 hold cells (5,185 HB1, 1,736 HB2, 946 HB3, 373 HB4, the rest
buffers) in about 700 um2 against R11's 12,529 in about 1,050 um2. Sign-off
timing: setup +24.7 ps at SS against +18.6, hold +8.1 ps at FF in both.
This is kept. Closing the gap to the plan's few hundred is not done, and
the count stands as a listed weakness.

Routing: the top routes with a layer adjustment of 0.10 (0.25 left 144
overflowing gcells in the feeder strips). After detailed routing the
extracted hold at SS was -1.38 ps on three scan hops; one round of hold
repair on extracted wires brought it to +8.19 ps. Final: 0 router
violations, setup +39.6 ps, hold +24.7 ps at SS.

Design review finding 5. Flat timing of the top with each instance's
parasitics (``make flat-timing``) against the top's own timing with the
tile as a Liberty block, on the same endpoints, at FF: hold on ``op_*`` is
+16.1 ps at worst flat (u_tile7) against +15.7 ps through the views, and
within 0.5 ps on every instance. The views were written without a driving
cell on ``clk``, one corner a session.

Routed repair behind ``ROUTED_REPAIR_TCL``: the top's routing hook called
the router's own repair command from ``flow/``. That call moved into
``tools/`` unchanged, and the top was routed again from R9's clock-tree
database with it. The routed DEF came out byte-identical to R9's, so setup
and hold at SS and FF are those of R9 to the digit (global route +12.60 ps
setup and +9.10 ps hold, the same log lines before and after).
