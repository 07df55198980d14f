Power recovery and the new top of release 1.5
=============================================

Release 1.5 lays the top out again from an RTL that carries ECO 1's
channel flags and two power changes, the SRAM clock gates and precoder
words read once (the specification, section Power). The tile's RTL and
flow are unchanged, so the tile stays layout R20. The new top is R23,
built by the trials below on the working build and then by the release
run C11 (``clean_build.rst``).

Measurement first
-----------------

The plan was written from release 1.4's spare top R21 as the release run
C10 signed it off: 305.6 mW at TT, of which 132.9 mW for the eight tiles
at their own workload power, 129.3 mW for the 24 SRAMs (1.2 mW each
included) and 43.5 mW for the top's own cells (``make power-groups``).
Sign-off's power table gave every SRAM 3.968 mW of internal power, the
same for all 24, which is the macros' 1.345 pJ on each clock edge at
1474.56 MHz. The workload simulation of the same run gave each SRAM's
enabled cycles as the duty of ``ce_in``: 71.9% for every channel SRAM,
32.7% for every precoder SRAM, of which 2.6% and 1.9% writes.

.. list-table:: SRAM power of R21 by macro type (C10, mW at TT)
   :header-rows: 1

   * - Macro
     - Count
     - Internal
     - Switching
     - Leakage
     - 1.2 mW each
     - Total
   * - fakeram7_64x256 (precoder)
     - 16
     - 63.49
     - 0.58
     - 2.06
     - 19.2
     - 85.33
   * - fakeram_256x128 (channel)
     - 8
     - 31.74
     - 1.56
     - 1.03
     - 9.6
     - 43.93

Trials
------

Each trial ran from the stage that its change reached, on the working
build, and was judged at global route before detailed routing. Sign-off
figures come from ``signoff run --only slack,electrical,clocks`` (runs S22
to S24 in the run table) and ``--only power``.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Run
     - Change
     - Result
   * - R23-1
     - The new RTL: channel flags, a clock gate in each SRAM wrapper, each
       precoder word read once. The clock plan feeds each gate's clock pin
       from its tap and puts a BUFx8 between gate and macro, both at the
       macro's pin.
     - Top power 242.7 mW at TT (the tiles at C10's 132.85 mW): the SRAMs'
       own power fell from 100.5 to 39.2 mW. Sign-off's activity gives the
       channel SRAM clocks 71.9% and the precoder SRAM clocks 17.3% of the
       clock's toggles. Setup +57.0, hold +1.1 at FF, 2,564 hold cells.
       Four channel SRAMs at the die's ends led their registers by only
       11 to 39 ps at SS, and 277 SRAM inputs missed hold before repair.
   * - R23-2
     - SRAM branch taps up to 200 um away instead of 100 um.
     - 30 SRAM inputs missed hold before repair. Hold cells 1,996 to 1,705
       after the tree, 2,297 routed.
   * - R23-3
     - The flow reads its SDC again on global-route parasitics, and the
       routed repair on its own extraction, so that the port budgets'
       reference register is picked on the wires. Inputs taken 2 ps early
       instead of 10.
     - 2,070 hold cells. Setup +46.2, hold +0.1 at FF and +9.8 at SS;
       mean insertion 379.8 ps, skew 59.7 ps.
   * - R23-4
     - Hold repaired before routing only where the estimate misses it
       (margin 0 after the tree and at global route), the routed repair
       keeping 4.3 ps.
     - 1,861 hold cells. Setup +60.2, hold +1.5 at FF and +10.3 at SS;
       mean insertion 378.3 ps, skew 52.0 ps, clock slew 34.0 ps at TT.

Hold cells
----------

``make hold-tables`` on R23-3 with sign-off's FF parasitics puts the hold
cells on each endpoint's worst path as follows. Paths from the tiles to
the first result stage take the most: 666 endpoints and 887 cells, with 8
to 16 ps of OCV on 168 to 317 ps of unshared clock. Paths between
registers under different clock gates take 710 cells (the largest group a
feeder's channel word and band registers, 127 endpoints), and the ingest
inputs 320.

The 10 ps input margin of release 1.4 had made up for the flow's
reference register, not for the corners. The SDC picks the register
nearest the mean arrival when it is read, and the routing stage read it
before any wire had parasitics. On R21 that register sat 7.3 ps after the
mean at FF once the wires were in, so the ingest inputs' hold read 1.6 to
11.5 ps better in the flow than at sign-off (median 6.5 ps). Picked on the
routed wires, the register sat within 0.1 ps of the flow's mean, and the
inputs read -4.3 to +5.7 ps against sign-off (median +0.6 ps). The
remaining part is the drift between the router's extraction and
sign-off's on the ports, up to 6.9 ps against the routed repair's 4.3 ps,
which the 2 ps input margin covers.

Before routing, the placement and global-route estimates read sign-off's
hold at FF within about 13 ps either way, with a median of 0 ps (R23-3's
tables), so a margin there pads endpoints that pass at sign-off. With the
margin at 0 before routing (R23-4) the routed repair added 240 cells
instead of 144, the total fell by 209, and sign-off's hold at FF rose to
+1.5 ps.

Clock insertion
---------------

The trace ran on R21 as sign-off exported it, with sign-off's extraction
and libraries, and reproduced sign-off's mean (379.461 ps) and skew
(72.368 ps) to the femtosecond. A register's latency is the midpoint of its
early and late arrival, as sign-off takes it.

.. list-table:: Clock sinks of R21 by group, SS (ps)
   :header-rows: 1

   * - Group
     - Count
     - Mean
     - Range
     - Stages
   * - ungated registers
     - 3,462
     - 382.7
     - 359.6 to 422.4
     - 9 to 11
   * - feeder precoder write words (``u_write_pc_gate``)
     - 2,096
     - 383.7
     - 362.9 to 421.3
     - 9 to 11
   * - feeder precoder words A and B
     - 4,096
     - 374.2, 380.7
     - 364.2 to 423.9
     - 9 to 11
   * - feeder operand registers
     - 2,048
     - 373.8
     - 360.7 to 391.9
     - 9 to 11
   * - result return stages
     - 1,596
     - 382.5
     - 354.4 to 401.2
     - 9 to 11
   * - result port entries
     - 1,152
     - 383.0
     - 369.1 to 393.6
     - 10 to 12
   * - feeder channel write words
     - 1,088
     - 377.9
     - 351.6 to 404.8
     - 9 to 11
   * - spare flops (ungated)
     - 200
     - 377.1
     - 361.0 to 391.3
     - 9 to 11
   * - SRAM clock pins
     - 24
     - 299.4
     - 271.3 to 351.8
     - 6 to 8
   * - tile clock pins, with the tile's own 181.8 ps
     - 8
     - 400.2
     - 391.9 to 412.5
     - 5 to 6

Gated registers, 17,889 of 21,551, reach their gate after 7.7 buffers on
average, at 297.8 ps, and the gate and the 1.6 buffers below it add 81 ps.
A stage costs 32.6 to 34.7 ps at SS. The skew runs from the channel write
words of ``u_feeder7`` and ``u_feeder6`` at the east end (351.6 ps, 9
stages) to the precoder words of ``u_feeder6`` in the north band (423.9 ps,
11 stages). On R21 the tree builder made 9 to 12 stages of about 33 ps,
where R17 had 8 to 9 of 40 to 55 ps. No group of sinks stands out: every register lies 9
to 12 stages deep, and the largest group's share of the mean is half a
picosecond. The spare flops did not lengthen the tree. On R21's own
placement the builder made the mean 8 ps later without them and 4 ps
later with them behind one gate per cluster. The rest of the change from
R17 came with the new placement, since R21 was placed afresh from a
synthesis of the tile's new views.

The builder's result jumps with small changes of its settings. On R21 a
cluster diameter of 50 um gave 362.1 ps and 46.1 ps of skew at sign-off's
measure, but 45 and 55 um came out 30 and 49 ps later. On R23's placement
the same sweep gained at most 3.8 ps. The means below are the clock report's on the
tree database with placement parasitics, where R23-4's 80 um tree reads
418.3 ps (378.3 ps at sign-off).

.. list-table:: Tree trials on R23's placement (clock report after the tree, SS)
   :header-rows: 1

   * - Setting
     - Mean (ps)
     - Skew (ps)
     - SRAM leads at SS (ps)
     - Hold cells after the tree
   * - diameter 80 um, clusters of 64 (R23-4)
     - 418.3
     - 107.7
     - 14.9 to 90.7
     - 1,537
   * - diameter 45 um
     - 435.4
     - 111.8
     - -15.6 to 114.9
     - 2,408
   * - diameter 50 um
     - 454.9
     - 138.6
     - 1.3 to 103.7
     - 2,587
   * - diameter 55 um
     - 414.5
     - 119.2
     - 4.9 to 95.4
     - 1,749
   * - diameter 60 um
     - 445.9
     - 127.2
     - -31.3 to 78.5
     - 3,431
   * - diameter 70 um
     - 439.2
     - 118.6
     - 19.1 to 112.4
     - 1,348
   * - diameter 100 um
     - 425.7
     - 118.3
     - -6.7 to 97.3
     - 2,113
   * - clusters of 100 or 128
     - 421.3
     - 139.0
     - 2.8 to 112.6
     - 1,676

The 55 um tree was 3.8 ps earlier by this measure, with more hold cells and
weaker SRAM leads, so R23 keeps 80 um. The mean stays open at 378.3 ps
against release 1.1's 364.0 ps and the limit of 350 ps
(``signoff/open_targets``).

Spare flops behind a gate
-------------------------

One gate per spare cluster, enable tied low and test enable on
``scan_en``, was tried on R21. OpenSTA holds such a gate's output at 0 in
both modes, so the 200 spare flops were clocked in neither. Their clock
pins then count as tied, but the scan inputs that they drive became 200
unconstrained endpoints in both modes, which sign-off's constraint check
fails, and the shift paths through them were timed nowhere. The router's
own timer clocked them. With ``scan_en`` on the enable and the test enable
tied low instead, the flops were unclocked in functional mode and clocked
and timed in shift, with no unconstrained endpoint. Neither wiring made
the tree earlier, so the spare flops stay on the ungated clock (0.38 mW at
TT).

The input-hold fix was also tried on R21 itself: rebuilt from its
placement with the SDC read on the wires and a 2 ps input margin, and timed
as sign-off times it, it carried 2,215 hold cells instead of 2,752, with
hold at FF +0.8 ps and setup at SS +74.5 ps. Of the flow's optimism on the
inputs, 5.8 ps came from the reference picked before the wires existed,
1.7 ps from the router's timer against OpenSTA on the same parasitics, and
-4.7 to +5.2 ps, port by port, from the router's extraction against
sign-off's.

What was not checked
--------------------

The tree trials were judged by the clock report after the tree, not by
sign-off, except R23-3 and R23-4. R23-2 was not signed off. The reason
that the 50 um tree that served R21 does not serve R23's placement was
not traced.
