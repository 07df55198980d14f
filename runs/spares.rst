Spare cells and ECO 1 in metal only
===================================

Release 1.4 lays out the tile and the top again from the frozen RTL, with
spare cells in both levels' base layers (the specification, section Spare
cells), and makes ECO 1 again on the new top in metal only. The tile's
layout is R20, the spare top R21 and the metal-only ECO top R22. The spare
lists, generated from these layouts by ``make spare-lists``, are
``runs/spares_sinr_tile.rst``, ``runs/spares_sinr_top.rst`` and
``runs/spares_sinr_top_eco1.rst``.

Trials
------

The trials ran on the working build, each from the stage that changed.
Slack figures marked "router" come from the ECO stage's own extraction, the
others from ``signoff run --only slack,electrical,clocks``.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Runs
     - Change
     - Result
   * - R20-1, R21-1, R22-1
     - Spares placed in compact clusters after the first global placement,
       before the scan stitch; post-processor clusters over all its cells.
     - Incremental global placement spread the clusters up to 137 um.
       The metal-only ECO reached -1216 ps of setup (router): the lookup's
       gates came from clusters up to 140 um apart, with slews of 260 to
       730 ps.
   * - R20-2, R21-2, R22-2
     - A spare stage between placement and the clock tree puts each spare
       in the free site nearest its cluster's centre; spare flops go into a
       chain behind the nearest scan flop.
     - Clusters stay within 33 um. Setup -633 ps (router): the
       post-processor's clusters lay by its arithmetic, far from the event
       store.
   * - R21-3, R22-3
     - Regions centred on the registers a change reads: the decoder's
       state, user and beat count (4 clusters), the event store (4), the
       output stage (4). Spare flops become dont_touch after the clock tree,
       after repair had sized two to SDFHx2.
     - Setup -88 ps (router): the nearest spare of a type still came from
       other regions' clusters.
   * - R21-4, R22-4
     - The serving region's clusters come first; reach 100 um; a gated
       register's spare needs a leaf of its gate within 15 um whose sinks
       hold by 8 ps at FF.
     - Setup +46.4 ps, hold +4.4 ps (router). Sign-off: frozen passes with
       base layers kept; one slew of 320.7 ps against 320 at a lookup input;
       three ingest inputs miss hold at FF by up to 1.1 ps in the base.
   * - R21-5, R22-5
     - Event store kit with six INVx2 (ECO 1 took 12 of 16); slot copies'
       flops from the descriptor table's clusters first.
     - Setup +56.0, hold +4.4 (router). Sign-off: 13 slews up to 347 ps at
       the lookup's inputs, which the slot copies drive from the slot
       registers 60 to 90 um away; the base misses hold at FF by 1.5 ps on
       ingest_tdata[70] and two other bits (2,282 hold cells).
   * - R21-6, R22-6
     - The flow takes the top's inputs 10 ps early for hold (the flow's
       SDC, section on the ingest stream); slot copies taken by the lookup.
     - Setup +51.1, hold +4.4 (router); 2,752 hold cells in the base.

The input ports' hold
~~~~~~~~~~~~~~~~~~~~~

The input budgets count from the mean clock arrival. The flow reads them
with both corners loaded, and sign-off with one corner at a time. In R21-5
the flow read ``ingest_tdata[70]`` to its pin register at +7.2 ps at FF and
sign-off at -1.5 ps, so the routed repair, whose margin is 4.3 ps, left it
alone. Release 1.1's top had the same paths at +5.2 ps at sign-off. The flow
now takes these inputs 10 ps early, which pads every ingest input, and that
costs 470 hold cells (R21-5 2,282, R21-6 2,752). A trial with 6 ps took
2,365 hold cells and passed sign-off's slack check, but with the worst
ingest input at +0.9 ps at FF, so 10 ps was kept.

The spare bases
---------------

Figures from the release run C10 (the tile R20 and the spare top R21)
beside release 1.3's run C9 (the tile R16 and release 1.1's top R17). The
spares' power is the sum over the spare instances of sign-off's power
report at TT on the full issue rate; almost all of it is the clock pins of
the spare flops, which sit on the ungated clock.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Tile R20 (C10)
     - Spare top R21 (C10)
     - C9 (tile R16, top R17)
   * - Spares and ties
     - 176 and 24, 1.24% of cells, 1.13% of cell area
     - 980 and 152, 2.05% of cells, 1.42% of cell area
     - none
   * - Spares' power at TT, leakage
     - 0.059 mW, 0.24 uW
     - 0.378 mW, 1.23 uW (the tiles' spares apart)
     - none
   * - Power at TT
     - 16.61 mW
     - 305.6 mW
     - 16.34 and 302.8 mW
   * - Setup at SS, TT, FF (ps)
     - +29.5, +205.8, +301.3
     - +62.0, +155.4, +188.4
     - tile +27.2, +201.8, +292.7; top +64.8, +141.5, +174.9
   * - Hold at SS / FF (ps)
     - +9.4 / +1.7
     - +16.9 / +1.9
     - tile +10.8 / +2.4; top +18.3 / +0.85
   * - Scan shift setup at SS (ns)
     - +8.789
     - +8.721
     - +8.823 and +8.705
   * - Clock latency at SS, TT, FF (ps)
     - 181.8, 132.2, 103.7
     - 379.5, 292.4, 244.7
     - tile 184.0, 133.2, 103.8; top 364.0, 277.1, 229.7
   * - Clock skew, port skew, clock slew (ps)
     - 10.7, 5.6, 23.2
     - 72.4, 20.3, 42.3
     - tile 6.6, 2.8, 22.7; top 41.9, 21.6, 33.4
   * - Static drop, worst rail
     - 0.29%
     - 2.26%
     - 0.29% and 2.23%
   * - Cell area without fill (um2), placed cells
     - 2,336.9, 16,164
     - 10,826.3, 55,345
     - 2,304.7, 15,957; 10,629.0, 53,878
   * - Hold cells
     - n/a
     - 2,752
     - 1,958

The top's clock is later and wider than release 1.1's: the tree builder
ran on a new placement with 200 more sinks on the ungated clock, and its
skew within sign-off's limits rose from 41.9 to 72.4 ps. It was not traced
further; the mean insertion of 379.5 ps stands with release 1.1's open
target of 350 ps in ``signoff/open_targets``.

ECO 1 in metal only
-------------------

``flow/sinr_top/eco1.tcl`` builds release 1.3's logic on R21's routed
database gate for gate, with every cell a spare. Each patch cell takes the
nearest free spare of its type in the clusters of the region it serves
(decoder, descriptor table, event store, output stage) within 100 um, and
only then one of another region; a register of a slot's gated clock takes
a spare flop that has a leaf of the slot's gate within 15 um whose sinks
hold by 8 ps at FF. After routing, every net over 280 ps of slew at SS gets
the nearest spare buffer beside its driver (drive repair), and every
endpoint under the routed hold margin at FF the nearest spare delay cell
(hold repair). Nothing else changes, and the taken spares keep their names;
the stage writes a register map that the project's equivalence proof uses
to pair them with the RTL's registers.

In R22 (C10) the ECO took 260 spares: 222 for the patch (67 flops, 155
gates), 19 buffers for the drive repair and 19 delay cells or buffers for
16 hold endpoints in two rounds. The patch's spares lie up to 90.5 um from
the logic they join (20.7 um on average), and 48 spare flops moved their
clock pins to slot-gate leaves up to 14.6 um away. ECO 1's own cells take
at most half of each type in the region they serve; with the drive repair,
the descriptor table's clusters gave 17 of their 24 BUFx2. ``runs/spares_sinr_top_eco1.rst``
lists every spare with its use and distance, and what is left free by
type and region (720 spares).

Each tie whose spares were all taken keeps its empty net. In C10 the
stage had removed those nets, and sign-off counted the 24 ties as removed
cells, so the ECO top failed its goal of no cell removed; the stage was
changed and the ECO top rebuilt and signed off again (C10b).

The rerouting trace (``make eco1-route-changes``) shows wiring changed on
V1 and M2 to M7; M1 and the base layers are unchanged, as sign-off's frozen
check confirms.

Clusters beside their units
---------------------------

Finding 55 of the design review noted that nothing checked that each feeder
has a spare cluster beside it. ``scripts/spare_list.py`` now reads the
level's spare plan and takes each unit of each planned region (the instance
below the level, such as ``u_feeder3``). A unit has a cluster beside it when
the centre of one of its region's clusters lies within the plan's reach,
100 um in x and y together, of the centre of the unit's cells. The list
also fails when a region has fewer or more clusters than the plan gives.
``make spare-clusters-bad`` shows the failure on a small top whose feeder
clusters sit by seven feeders, two of them by feeder 5.

Run on the layouts of release 1.4, every unit passes (``make spare-lists``,
tile R20, spare top R21):

.. code-block:: text

   sinr_top u_ingest_router: cluster ingest 3 at 82.8 um
   sinr_top u_feeder0: cluster feeder 0 at 51.0 um
   sinr_top u_feeder2: cluster feeder 6 at 30.5 um
   sinr_top u_feeder3: cluster feeder 6 at 32.0 um
   sinr_top u_feeder6: cluster feeder 5 at 40.8 um
   sinr_top u_feeder7: cluster feeder 5 at 14.8 um

============= ========================= ====================== =============
Level         Units                     Largest distance (um)  Unit
============= ========================= ====================== =============
sinr_top      5 regions and 8 feeders   82.8                   ingest router
sinr_top      8 feeders                 51.0                   ``u_feeder0``
sinr_tile     6 units of 3 regions      19.5                   ``u_results``
============= ========================= ====================== =============

The seeding in x order still shows. Feeders 2 and 3 share cluster 6 as
their nearest, and feeders 6 and 7 share cluster 5. Cluster 4 is within
52.6 um of feeder 6, but cluster 7 sits at (485.9, 134.8) um, 160.4 um from
the nearest feeder's centre, out of reach of every feeder. The check passes
this, because each feeder has a cluster within reach. It measures from a
unit's centre, so it says nothing of the far cells of a wide unit: the
ingest router's cells spread over most of the south band.
