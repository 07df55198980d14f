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
