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


Release 1.1: hold cells and the top clock
-----------------------------------------

Release 1.0's top (R12) held 10,054 hold cells. Where they came from was
measured before anything was changed. ``make hold-tables`` times one database at FF
with both corners loaded, as the layout stages do: the tree before hold
repair (``7_cts.tree.odb``), the tree after repair, the global route after
repair (``8_route.global.odb``, routed globally again) and the routed top on
sign-off's extracted parasitics. Each endpoint's worst hold path gives its
launch and capture clock gates, the deepest clock pin that both clock paths
pass, the clock path below it on each side, and the 5% OCV that the two
unshared parts cost. The full output of R12, R15 and the tile's R16 is in
``hold_tables_r12.txt``, ``hold_tables_r15.txt`` and
``hold_tables_tile_r16.txt``.

Endpoints below release 1.0's 8 ps margin at FF after the tree of R12,
before hold repair: 1,705, of which 899 below zero.

=============================  ============  =======  ==========  ===================  =============
Path                           Below margin  Below 0  Worst (ps)  Unshared clock (ps)  OCV cost (ps)
=============================  ============  =======  ==========  ===================  =============
functional, different gates    1068          478      -21.4       431                  21.5
functional, from a port        241           231      -37.0       0                    0.0
functional, gated and ungated  220           133      -19.9       519                  25.9
functional, both ungated       73            35       -10.1       376                  18.8
scan, different gates          61            13       -19.1       131                  6.5
functional, from a macro       15            0        6.4         219                  10.7
scan, gated and ungated        13            4        -19.4       236                  11.8
scan, same gate                7             1        -13.3       119                  6.0
scan, from a port              5             4        -28.0       0                    0.0
scan, both ungated             1             0        5.7         52                   2.6
scan, from a macro             1             0        7.4         356                  17.6
=============================  ============  =======  ==========  ===================  =============

By clock-gate pair, the ten largest groups of 112:

=================================================  =================================================  =========  ===================  =============
Launch gate                                        Capture gate                                       Endpoints  Unshared clock (ps)  OCV cost (ps)
=================================================  =================================================  =========  ===================  =============
port                                               u_ingest_port.u_pin_gate                           236        0                    0.0
u_ingest_router.g_region[0].u_region_gate          u_feeder1.u_write_pc_gate                          179        427                  21.3
u_packet_decoder.u_write_gate                      u_ingest_router.g_side[1].u_side_gate              177        438                  21.8
u_feeder4.u_channel_word_gate                      u_feeder4.u_channel_band_gate                      117        308                  15.4
u_packet_decoder.u_write_gate                      u_ingest_router.g_side[0].u_side_gate              86         504                  25.2
u_result_return.g_tile[5].g_stage[1].u_stage_gate  ungated                                            83         523                  26.1
u_result_return.g_tile[2].g_stage[0].u_stage_gate  u_result_return.g_tile[2].g_stage[1].u_stage_gate  76         503                  25.1
u_result_return.g_tile[3].g_stage[0].u_stage_gate  u_result_return.g_tile[3].g_stage[1].u_stage_gate  74         350                  17.5
ungated                                            ungated                                            74         376                  18.8
u_ingest_router.g_region[0].u_region_gate          u_feeder0.u_write_pc_gate                          58         419                  20.9
=================================================  =================================================  =========  ===================  =============

By launching and capturing unit, the twelve largest groups of 51:

================  ================  =========  ==========
Launch            Capture           Endpoints  Worst (ps)
================  ================  =========  ==========
u_packet_decoder  u_ingest_router   265        -18.5
port              u_ingest_port     242        -37.0
u_ingest_router   u_feeder1         180        -21.4
u_result_return   u_result_return   164        -13.5
u_result_return   u_post_processor  163        -13.2
u_feeder4         u_feeder4         161        -2.1
u_post_processor  u_post_processor  71         -10.1
u_ingest_router   u_feeder0         59         -13.9
u_ingest_port     u_ingest_port     53         -14.7
u_ingest_router   u_feeder6         50         -15.8
u_ingest_router   u_ingest_router   45         -13.3
u_ingest_router   u_feeder4         44         -8.1
================  ================  =========  ==========

Most misses are functional paths between registers under different clock
gates, or between a gated and an ungated register, and their clock paths part
near the root: 430 to 520 ps of unshared clock, 21 to 26 ps of OCV. The
inputs of the ingest port registers miss by up to 37 ps because the port's
minimum input delay is zero from the mean arrival.

Where the hold cells sat in the routed R12, on each endpoint's worst path at
FF (a cell shared by several endpoints counts for each):

=============================  =========  ==========  =================  ================
Path                           Endpoints  Hold cells  Median slack (ps)  Least slack (ps)
=============================  =========  ==========  =================  ================
functional, different gates    3228       6586        44.1               16.1
functional, from a macro       759        2228        48.4               20.5
functional, gated and ungated  717        1279        39.0               17.4
functional, from a port        261        460         25.7               13.8
functional, both ungated       193        368         33.1               17.1
scan, different gates          129        156         23.1               16.4
scan, gated and ungated        35         42          26.4               14.5
scan, same gate                18         18          21.8               17.6
scan, from a port              6          13          41.2               27.8
scan, from a macro             2          7           53.2               38.2
scan, both ungated             3          3           23.9               18.1
=============================  =========  ==========  =================  ================

The endpoints that carry hold cells mostly end with 40 ps or more of hold
slack. The repair pads endpoints that already meet its margin: at global
route, 1,595 of the 2,493 endpoints whose slack it raised by more than 5 ps
had met the 8 ps margin before (a repair of R12's tree database in a
separate session, FF and SS loaded). With only the missed endpoints repaired
that stage added 1,090 cells instead of 6,705 at the same margin, and 629 at
a margin of 2 ps.

How far the estimate of each stage moves to sign-off, on endpoints whose hold
cells did not change after the stage:

==============  ======================  =====  =====  =====  ====  ======  ====
Stage           Endpoints               Count  Least  0.1 %  1 %   Median  Most
==============  ======================  =====  =====  =====  ====  ======  ====
after the tree  repaired, within 16 ps  64     0.2    0.2    0.2   7.6     13.1
after the tree  all within 16 ps        3572   -6.2   -4.8   -1.9  -0.2    13.3
global route    repaired, within 16 ps  22     -0.1   -0.1   -0.1  18.6    30.0
global route    all within 16 ps        3561   -2.9   -2.4   -2.0  -0.1    35.3
==============  ======================  =====  =====  =====  ====  ======  ====

Margins
~~~~~~~

The repair after the tree and at global route now aims at the least drift
seen at global route on the endpoints within 16 ps of failing, and the
routed repair on extracted wires stays the last step. The first measurement
of R12 re-routed globally with FF alone loaded and read 3.1 ps, so the top's
margin is 3.1 ps; ``make hold-tables``, which loads both corners as the
stages do, reads 2.9 ps on the same layout, and the larger figure is kept.
The tile read 2.8 ps on R10, so its margin is 2.8 ps. Endpoints that meet the
margin get no padding, in all three repairs (``tools/hold_repair.tcl``,
``tools/routed_repair.tcl``). The derivation is in the specification, section
"Sizes and margins".

Runs
~~~~

The trials B, C2 and D are kept as a patch, ``trials/clock_regions.patch``;
R14 ran an earlier state of that code, with one builder call for each net.
Hold cells are counted by ``make hold-cells`` (``scripts/hold_cells.py``,
instances named ``hold*``) after the tree, at global route and routed.
Insertion is the mean register clock arrival at SS, by ``make clock-report``
on the clock-tree database (placement estimate) and by sign-off on the routed
top (s/o). R14's count is the cells that its hold repair added.

=====  ===================================================  ======  ======  ======  =========  ===========
Run    Change                                               Tree    Global  Routed  Insertion  Kept
=====  ===================================================  ======  ======  ======  =========  ===========
R12    release 1.0                                          2,805   n/a     10,054  447 (s/o)  release 1.0
R13    margins 3.1 / 2.8 ps, no padding after the tree      1,374   n/a     n/a     n/a        stopped
       and at global route; tile laid out again
R13c   R13, the routed repair without padding too, and      1,373   n/a     2,413   n/a        yes
       no chain ending on a tile's scan output
R14    ten region taps, each gated net and tap net built    6,601   n/a     n/a     about 600  no
       on its own, the root by the builder
R15    R13c, SRAM branches chosen for both corners          1,504   2,208   2,281   474 /      C4, C5
                                                                                    432.7 s/o
B      R15's tree from the builder, on clock gates copied   1,611   n/a     n/a     481        no
       into regions and swapped to ICGx4
C2     region taps built bottom up, a hand-built trunk      1,628   n/a     2,125   490        no
       with pad buffers, tile branches at both corners
D      C2 with the trunk left to the builder                1,623   n/a     n/a     461        no
=====  ===================================================  ======  ======  ======  =========  ===========

R13 stopped at global route: chain 9 ended on tile 4's scan output, and the
path from the north tile row to the south-edge port missed setup by 74.9 ps.
The restitch no longer ends a chain on a block. In R13b the routed repair
added 3,675 cells to mend 94 endpoints, by the same padding, until it was
given the same option (R13c).

In R15 the SRAM branches are chosen for their leads at SS and at FF. At SS
the read data's hold binds: R13's branch of ``u_feeder7.u_precoder_b`` led
its registers by 146 ps at SS and 75 ps at FF, and 256 read bits missed hold
at SS by up to 30 ps before repair. The routed count fell from 2,413 to
2,281, and sign-off of R15's timing (``--only slack,electrical,clocks``)
passed with setup +48.5 ps at SS, hold +14.5 ps at SS and +0.26 ps at FF,
and a mean insertion of 432.7 ps at SS.

The region attempts cut the die into ten regions along the data flow (the
band in front of each tile, and the two channel SRAM ends), copied every
clock gate into each region holding at least 16 of its registers, and gave
each region a tap. The builder balances only what it builds in one call. In
R14 every net was built alone, and registers came out up to 920 ps late against
312 ps at the tile pins.
Built from the registers up (gated nets, then tap nets), the regions were
balanced within 10 to 30 ps, but 160 to 320 ps deep, and the hand-built trunk
of BUFx24 and BUFx16f every 80 um took 200 to 320 ps more at SS with its pad
buffers. At SS each stage of the tree costs about 30 ps, so the trunk, the
region tree, the gate and the gated tree (13 stages in C2) end later than the
builder's own tree of 10 to 13 stages. C2 routed with 156 fewer hold cells
than R15 but 16 ps more insertion and 487 more clock buffers, so it was not
kept. A trunk left to the builder (D) rebuilt the whole tree through the
taps. Neither target of the job was met by these attempts; R17 below came
closer to both, and its figures stand in ``signoff/open_targets``.

Faster stages and fewer levels (R17)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

R15's tree is 10 to 13 stages of about 30 ps at SS. The builder makes one
level for each halving of the sink clusters, so the depth follows the
number of clusters (21,351 registers in clusters of at most 32 within
60 um), and each stage's delay follows the buffers' Vt. Two changes follow
from that: SLVT buffers for shorter stages, and larger clusters for fewer
levels. They and their variants were tried on R15's placement (insertion by
``make clock-report`` on the tree database, placement parasitics, unless
marked; hold cells by ``make hold-cells``):

=====  ===================================================  ========  ======  =========  ===========
Run    Change from R15                                      Hold      Routed  Insertion  Kept
                                                            (tree)            at SS
=====  ===================================================  ========  ======  =========  ===========
E1     SLVT buffers (BUFx4, BUFx8, BUFx12)                  1,507     1,913   441 final  no
                                                                              414 (s/o)
R17    E1 with clusters of 64 within 80 um                  1,286     1,958   404 tree   release 1.1
                                                                              364.0 s/o
E3     R17 with clusters within 120 um                      1,635     n/a     418        no
E4     E1 with BUFx16f and BUFx24 added, BUFx24 root        1,596     n/a     460        no
E5     R17 with BUFx16f and BUFx24 added, BUFx24 root       1,673     n/a     417        no
E6     R17 with at most 30 ps slew at the registers         2,951     n/a     484        no
E7     E1 with a buffer at least every 100 um               2,802     n/a     495        no
E8     R17 with a buffer at least every 200 um              1,286     n/a     404        no (same)
T1     R17 with a BUFx24 root                               1,449     n/a     419        no
T2     R17 with a skew target of 60 ps (T3: 80 ps)          1,286     n/a     404        no (same)
=====  ===================================================  ========  ======  =========  ===========

E1 alone saved 19 ps at sign-off, but ten endpoints missed hold at FF, the
worst an ingest input by 7.7 ps. In E1 the clock path of a post-processor register
(``u_leakage_delay.stages[3][15]``) still passed 13 buffers from the root,
most of them driving one or two others, each 23 to 47 ps at SS, and reached
it at 429 ps on extracted wires. In R17 the same path passes 8 buffers, each
41 to 55 ps at SS with the heavier loads, and reaches it at 387 ps. Wider clusters (E3), larger buffers (E4, E5), sharper
edges (E6) and shorter spans (E7) each came out later, and longer spans (E8)
changed nothing. After the release run, a stronger root (T1) came out later
too, and looser skew targets (T2, T3) built the same tree, for a reason
not found; they were tried on R17's placement. The stage before
global route counts 1,286 hold cells, global route adds 582 (1,868 from its
log), and the repair on routed wires 90.

With the routed repair's margin of 2 ps, two register endpoints in
``u_feeder7`` missed hold at FF at sign-off by up to 1.4 ps. On that layout
the hold slack at FF of the register endpoints within 6 ps of failing fell
by up to 4.3 ps from the router's extraction to sign-off's (144 endpoints,
all but one in ``u_feeder7``'s channel words), so the routed repair's margin
is now 4.3 ps. It added 54 cells, and sign-off of R17's timing (S13, ``--only
slack,electrical,clocks``) passed with setup +64.8 ps at SS, hold +0.85 ps at
FF and +18.3 ps at SS, a mean insertion of 364.0 ps at SS, skew 41.9 ps,
port skew 21.6 ps and clock slew 33.4 ps.

The margins before routing stay those derived on R12. R17's drift from the
global-route estimate to sign-off is larger (``hold_tables_r17.txt``): over
the register endpoints within 16 ps of failing whose hold cells did not
change after global route, the least is -12.6 ps (in ``u_feeder7``'s channel
words again), the 0.1% point -10.0 ps and the 1% point -4.75 ps. The routed
repair on extracted wires makes up that difference, as the last step. The
port endpoints in that table read up to 14.4 ps lower at sign-off, but
``scripts/hold_paths.tcl`` reads the flow's constraints before the
parasitics, so their reference clock arrival is not sign-off's, and those
rows do not measure drift.

Both targets are still missed with R17, by less: 1,958 hold cells against
1,500 and 364.0 ps against 350. Of the hold cells on endpoints' worst paths
at sign-off, 825 sit on paths from a tile or an SRAM (design review finding
20: the tiles are balanced by their views at SS only), 746 between
registers under different clock gates and 214 on the ingest inputs.

Release 1.1 was built from R17 in the clean build C6: SIGNOFF PASS at both
levels with 1,958 hold cells, 364.0 ps of mean insertion at SS, and 302.8 mW
at TT, 42.81 mW of it in the top's own cells (clock network 9.51, registers
22.97, combinational 10.17 with 0.16 in the hold cells), against R12's
44.71 and 305.2 mW (``clean_build.rst``).
