Top: clock plan, SRAM hold and routing
======================================

The top's tree is built with the 24 SRAM clock pins taken off the clock.
After the tree each SRAM gets its own BUFx8, fed from the point in the
tree whose arrival puts the macro about 60 ps ahead of the registers
within 40 um at FF. The tile clock pins are sinks whose arrival is
balanced by the tile's Liberty view, so they lead their feeder registers
by the tile's own insertion delay.

=====================================  ==================  ==================
Figure                                 FF                  SS
=====================================  ==================  ==================
SRAM clock lead over nearby registers  48 to 66 ps         73 to 119 ps
tile clock pin lead over feeder regs   102 to 111 ps       162 to 181 ps
=====================================  ==================  ==================

Design review finding 3. The min-delay report to every SRAM input at FF,
written after the tree and before hold repair
(``build/sinr_top/7_cts.sram_hold.rpt``), shows all 5,328 inputs passing:
worst +15.1 ps, median +52.1 ps. Only 11 of the final hold buffers sit at
SRAM inputs.

Hold repair as a whole is far above the specification's expectation of a
few hundred cells: 13,496 buffers after the tree (8,760 BUFx2 and 4,736
BUFx4) and 21,794 in the final top. Of the 3,479 hold misses at FF before
repair, 2,700 were on scan inputs, worst -46 ps: chain hops between flops
on different gated branches of the tree. Re-stitching the chains after the
tree so that neighbours share a leaf would remove most of them; freeing the
HB delay cells for hold repair alone cut the first round to 8,490 cells in
a trial, but those cells are on the layout's don't-use list. Neither is
done yet, and the count stands as a listed weakness.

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
