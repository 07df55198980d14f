First synthesis and the choice of K
===================================

The first full-size synthesis of both levels decided the lane count K. The
tile was synthesized at the SS corner with LVT and SLVT cells and the
specification's clock; the top with the tiles and the 24 SRAMs as black boxes.

=========================  ===========  =========  ==================
Build                      Cells        Registers  Note
=========================  ===========  =========  ==================
tile, K = 4, no margin     13,919       1,710      products stage -47.5 ps
tile, K = 4, 80 ps margin  15,881       1,710      47.5% SLVT
tile, K = 2, 80 ps margin  8,788        1,064
tile, K = 4, flow          15,119       1,710      SLVT priced by leakage
top, flow                  44,289       21,351     tiles and SRAMs black boxes
=========================  ===========  =========  ==================

The specification estimated 37,000 cells a tile at K = 4 and accepts K from
2 to 4. Every K in that range comes out below the estimate, and K = 4 is the
nearest, so K stays at 4. The whole design is about 8 x 15,800 + 44,300 =
171,000 cells before clock trees and hold repair, about half the estimated
330,000. The tile outline was sized from its own synthesis (71.064 x
48.060 um at 72% utilization) and not from the estimate.

The top holds 21,351 registers against the plan's estimate of about 13,000.
The plan's count left out the return of the tiles' results (1,612), the
result FIFO (1,152), the ingest buffer (771) and the group descriptors (609),
and the feeders hold 1,435 registers each (SRAM output and band stages,
precoder slice and operand registers).

Whole-product multipliers in the tile's first stage only just met a 60 ps
synthesis margin and failed at 120 ps, so the products are formed as two
16 x 8 halves in that stage. That cost 256 flops and let every tile stage
keep at least 61 ps of ideal-clock slack in trial synthesis.
