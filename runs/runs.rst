Runs
====

Layout runs and sign-off runs that decided something. Slack is in ps,
setup at SS and hold at FF unless noted, with ideal clocks before the
clock tree. Area is standard-cell area without fill. The records beside
this table explain the runs that changed the design or the flow.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Note
   * - R1
     - tile
     - placed
     - +28.1
     - 0
     - n/a
     - n/a
     - n/a
     - 2,270
     - outline from the first synthesis, 75.8% utilization
   * - R2
     - tile
     - placed
     - +29.2
     - 0
     - n/a
     - n/a
     - n/a
     - 2,291
     - 71.064 x 48.060 um, 72.4%, straps symmetric, views written
   * - R3
     - top
     - placed
     - -856.6
     - -104,021
     - n/a
     - n/a
     - n/a
     - 15,002
     - trial floorplan, see ``top_placement.rst``
   * - R4
     - top
     - placed
     - -123.1
     - -634
     - n/a
     - n/a
     - n/a
     - 10,603
     - real floorplan, tile scan outputs wired to the ports
   * - R5
     - tile
     - routed
     - +21.2
     - 0
     - +8.1
     - 0
     - 0
     - 2,337
     - clock tree, routing, fill, GDS (``tile_route.rst``)
   * - R6
     - top
     - placed
     - +48.4
     - 0
     - n/a
     - n/a
     - n/a
     - 10,603
     - tiles threaded into their scan loops
   * - R7
     - top
     - routed
     - +39.6
     - 0
     - +24.7 (SS)
     - 0
     - 0
     - 76,124 [1]_
     - SRAM clock branch, hold repair on extracted wires (``top_clock.rst``)
   * - R8
     - top
     - routed
     - +19.4
     - 0
     - +15.4 (SS)
     - 0
     - 0
     - 75,109 [1]_
     - guarded array reads, scan chains re-stitched along the tree, 9,735 hold buffers (``top_clock.rst``)
   * - R9
     - top
     - routed
     - +11.0
     - 0
     - +19.5 (SS)
     - 0
     - 0
     - 75,054 [1]_
     - late SRAM clock branches measured and moved, no SRAM input short of hold before repair, 8,940 hold buffers (``top_clock.rst``)
   * - R10
     - tile
     - routed
     - +22.2
     - 0
     - +8.1
     - 0
     - 0
     - 2,337
     - M5 straps every 2.7 um for the tile's drop at the full issue rate
   * - R11
     - top
     - routed
     - +7.3
     - 0
     - +26.2 (SS)
     - 0
     - 0
     - 75,381 [1]_
     - synthesized and placed again on R10's views, scan restitch past CK inverters, 12,529 hold buffers (``top_clock.rst``)
   * - R12
     - top
     - routed
     - +6.2
     - 0
     - +25.7 (SS)
     - 0
     - 0
     - 75,033 [1]_
     - R11's placement, delay cells freed for hold repair, 10,054 hold cells (``top_clock.rst``)
   * - R13
     - both
     - global route (top)
     - -74.9
     - n/a
     - +3.3
     - 0
     - n/a
     - n/a
     - hold margins 2.8 (tile) and 3.1 ps (top) without padding, tile laid out again (38 hold cells), new top synthesis; stopped on a chain ending at a tile's scan output (``top_clock.rst``)
   * - R13c
     - top
     - routed
     - +11.4 (global route)
     - 0
     - +3.4 (global route)
     - 0
     - 0
     - n/a
     - R13 with the restitch rule and the routed repair without padding, 2,413 hold cells
   * - R14
     - top
     - clock tree
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - region taps, each net built alone, registers up to 920 ps late, not kept
   * - R15
     - top
     - routed
     - +23.8 (global route)
     - 0
     - +3.5 (global route)
     - 0
     - 0
     - 74,575 [1]_
     - SRAM branches for both corners, 2,281 hold cells, release 1.1's top
   * - R16
     - tile
     - routed
     - +17.0 (global route)
     - 0
     - +3.0 (global route)
     - 0
     - 0
     - 2,320 [1]_
     - R13's tile, release 1.1's tile
   * - B, C2, D
     - top
     - clock tree (C2 routed)
     - C2 +20.1 (global route)
     - n/a
     - C2 +3.3 (global route)
     - 0
     - 0
     - C2 74,779 [1]_
     - region and trunk trials, not kept (``top_clock.rst``)
   * - R17
     - top
     - routed
     - +46.3 (global route)
     - 0
     - +3.3 (global route)
     - 0
     - 0
     - 74,429 [1]_
     - SLVT clock buffers, clusters of 64 within 80 um, routed hold margin 4.3 ps; 1,958 hold cells, release 1.1's top
   * - E1, E3 to E8, T1 to T3
     - top
     - clock tree (E1 routed)
     - E1 n/a
     - n/a
     - n/a
     - 0
     - 0
     - n/a
     - Vt, cluster, buffer, slew, span, root and skew variants of the tree, not kept (``top_clock.rst``)
   * - R18-1
     - top
     - routed (ECO 1 on R17)
     - -212.8
     - n/a
     - +4.5
     - 0
     - 0
     - n/a
     - channel flags read at the output stage; the lookup does not fit beside the clamp (``eco1.rst``)
   * - R18-2
     - top
     - routed (ECO 1 on R17)
     - +19.1 (router's extraction)
     - 0
     - +4.5
     - 0
     - 0
     - n/a
     - each event store entry's flag registered; routed repair with the released margins
   * - R18
     - top
     - routed (ECO 1 on R17)
     - +47.1
     - 0
     - +1.2
     - 0
     - 0
     - n/a
     - routed repair with a 45 ps setup margin; released slot paths lost 11 ps to one loaded clock leaf
   * - R18-3
     - top
     - routed (ECO 1 on R17)
     - +40.0
     - 0
     - +1.2
     - 0
     - 0
     - n/a
     - at most four new flops a clock leaf; released paths +59.0; 258 cells added, release 1.2's top (``eco1.rst``)
   * - R19-1
     - top
     - routed (ECO 1 on R17)
     - +43.9
     - 0
     - +1.2
     - 0
     - 0
     - n/a
     - release 1.3's flag logic (one OA21 a flag) with release 1.2's placement; 225 cells added, 514 nets rerouted
   * - R19-2
     - top
     - routed (ECO 1 on R17)
     - +50.0 (router's extraction)
     - 0
     - +4.5 (router's extraction)
     - 0
     - 0
     - n/a
     - every new cell at a free site clear of released M1/V1/M2 wiring; 223 cells, 478 nets rerouted (route_changes)
   * - R19-3
     - top
     - routed (ECO 1 on R17)
     - +56.8
     - 0
     - +1.2
     - 0
     - 0
     - n/a
     - the clear-site rule for flops only and scan neighbours whose leaves hold by 8 ps or more; 226 cells, 430 nets rerouted; released path +64.2; rst_n +166.7
   * - R19-4
     - top
     - routed (ECO 1 on R17)
     - +79.2
     - 0
     - +1.2
     - 0
     - 0
     - n/a
     - decoder registers read through inverters at the registers, routed repair at 75 ps; 344 cells, 616 nets rerouted, not kept
   * - R19-5
     - top
     - routed (ECO 1 on R17)
     - +68.3
     - 0
     - +1.2
     - 0
     - 0
     - n/a
     - gates at the nearest free site, routed repair at 60 ps; 236 cells, 440 nets rerouted, release 1.3's top (``eco1.rst``)
   * - R19-6
     - top
     - routed (ECO 1 on R17)
     - +70.6 (router's extraction)
     - 0
     - +4.3 (router's extraction)
     - 0
     - 0
     - n/a
     - the leaf filter over every leaf under the same buffer; result_tready hold +13.0 at FF, but 313 cells and 591 nets rerouted; trial after the release run, not kept
   * - R20-1
     - tile
     - routed
     - +19.3 (router's extraction)
     - 0
     - +13.4 (router's extraction)
     - 0
     - 0
     - 2,337
     - 176 spares placed before the scan stitch and spread by placement (``spares.rst``)
   * - R20
     - tile
     - routed
     - +29.5
     - 0
     - +1.7
     - 0
     - 0
     - 2,336.9
     - spares in free sites after placement, spare flops dont_touch after the tree; release 1.4's tile, SIGNOFF PASS in the working build (S18)
   * - R21-1, R22-1
     - top, ECO
     - routed
     - -1,216 (ECO, router's extraction)
     - n/a
     - n/a
     - 0
     - 0
     - n/a
     - spares before the scan stitch, spread up to 137 um by placement; the metal-only ECO's lookup ran over clusters 140 um apart
   * - R21-2, R22-2
     - top, ECO
     - routed
     - -633 (ECO, router's extraction)
     - n/a
     - n/a
     - 0
     - 0
     - n/a
     - spares in free sites after placement; post-processor clusters far from the event store
   * - R21-3, R22-3
     - top, ECO
     - routed
     - -88 (ECO, router's extraction)
     - n/a
     - +4.5
     - 0
     - 0
     - n/a
     - clusters centred on the registers a change reads; the ECO still borrowed from other regions
   * - R21-4, R22-4
     - top, ECO
     - routed
     - +46.4 (ECO, router's extraction)
     - 0
     - +4.4
     - 0
     - 0
     - n/a
     - the serving region's spares first; sign-off (S19): frozen keeps the base layers, one slew 0.7 ps over, base misses ingest hold by 1.1 ps
   * - R21-5, R22-5
     - top, ECO
     - routed
     - +56.0 (ECO, router's extraction)
     - 0
     - +4.4
     - 0
     - 0
     - n/a
     - sign-off (S20): 13 slews over at the lookup's inputs; base misses hold on three ingest bits by up to 1.5 ps; 2,282 hold cells
   * - R21-6, R22-6
     - top, ECO
     - routed
     - +51.0 (ECO, router's extraction)
     - 0
     - +4.4
     - 0
     - 0
     - n/a
     - inputs taken 10 ps early in the flow; slot copies by the lookup; drive repair with spare buffers (20 nets); 2,752 hold cells; release 1.4's layouts R21 and R22 (S21)
   * - R23-1
     - top
     - routed
     - +24.6 (global route)
     - 0
     - +3.3
     - 0
     - 0
     - 74,674 [1]_
     - SRAM clock gates, precoder words read once, channel flags in the RTL; sign-off (S22): setup +57.0, hold +1.1; 242.7 mW; 2,564 hold cells
   * - R23-2
     - top
     - routed
     - +26.4 (global route)
     - 0
     - +3.4
     - 0
     - 0
     - n/a
     - SRAM branch taps up to 200 um; SRAM inputs missing hold before repair 277 to 30; 2,297 hold cells
   * - R23-3
     - top
     - routed
     - +28.8 (global route)
     - 0
     - +3.2
     - 0
     - 0
     - 74,580 [1]_
     - SDC read again on the wires, inputs 2 ps early; sign-off (S23): setup +46.2, hold +0.1; 2,070 hold cells
   * - R23-4
     - top
     - routed
     - +34.4 (global route)
     - 0
     - +0.1
     - 0
     - 0
     - 74,571 [1]_
     - hold margin 0 before routing; sign-off (S24): setup +60.2, hold +1.5, latency 378.3 ps; 1,861 hold cells; the release build R23

.. [1] design area including the SRAM and tile macros

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - S1
     - ``signoff run signoff/sinr_tile.toml`` on R5
     - SIGNOFF PASS: setup +27.7, hold +8.1 (FF), skew 5.7 ps, 3.10 mW, IR 0.20%
   * - S2
     - ``signoff run signoff/sinr_top.toml --only slack,electrical,clocks`` on R7
     - PASS: setup +44.6, hold +6.4 (FF), latency 526 ps, skew 50.5 ps, port skew 25.8 ps
   * - S3
     - ``signoff run signoff/sinr_top.toml --only grid,power,ir`` on the layout before R7's routed hold repair
     - PASS: 199.9 mW at TT, IR 0.86% VDD and 0.78% VSS
   * - S4
     - ``signoff run signoff/sinr_top.toml -j 10 --record`` on R7, 48 min
     - SIGNOFF FAIL: 27 checks passed (DRC and LVS among them); structure (a tile's scan output net kept the name of a scan_out port), equiv and rtl (11 tile scan_in pins differ, being threaded by the stitch; rtl also counted 47 post-processor registers that its proof left undecided as failures beside that difference) and record (a pending row with no miss under it) failed; fixed in R8, the configuration and the pending list
   * - S5
     - ``signoff run signoff/sinr_top.toml -j 12 --record`` on R8, 40 min
     - SIGNOFF FAIL on levels alone: the tile's own whole run was in another build folder; 29 checks passed, setup +24.2, hold +4.8 (FF), 174.3 mW
   * - S6
     - ``signoff run signoff/sinr_tile.toml -j 8 --record`` on R5, rebuilt from this checkout (identical GDS)
     - SIGNOFF PASS: the figures of S1
   * - S7
     - ``signoff run signoff/sinr_top.toml -j 12 --record`` on R9, 40 min, after S6 in the same build folder
     - SIGNOFF PASS: 30 checks passed; setup +20.8, hold +5.0 (FF), clock latency 415 ps, skew 78.8 ps, port skew 19.9 ps, IR 0.89% VDD and 1.09% VSS, 199.1 mW at TT (``signoff_top.rst``)
   * - F1
     - ``make checks clock-report`` on the final databases of R5 and R7
     - PASS: scan shift 2 x 855 and 16 x 2,190 (one 2,181), SLVT 17.6%, accumulator loops +71.9 ps, tile pins hold at FF +16.1 ps flat
   * - B1
     - top bench ``+test=workload``
     - ``FIGURE group_cycles 1152``, ``FIGURE group_chunks 8``
   * - F2
     - ``make checks clock-report equiv check-slack`` with the final-stage settings on R5 and R8
     - PASS: scan shift 2 x 855 and 16 x 2,190 (one 2,181), SLVT tile 27.0%, top 3.1%, design 19.3%, accumulator loops +71.9 ps, tile pins hold at FF +7.1 ps flat (+6.7 through the views), equivalence at both levels with x free (tile 29 s, top 98 s)
   * - F3
     - the same on R5 and R9
     - PASS: scan shift as F2, SLVT tile 27.0%, top 2.5%, design 19.2%, accumulator loops +71.9 ps, tile pins hold at FF +6.9 ps flat (+6.5 through the views), flow slack at the final stage setup +11.0 and hold +19.5 (SS); equivalence at both levels with x free (tile 22 s, top 75 s); the clock report first failed on one SRAM whose pins all sat behind buffers, and passed once it looked through them (SRAM leads 38.5 to 135.6 ps at SS, placement parasitics)
   * - S8
     - ``signoff run signoff/sinr_tile.toml -j 6 --record`` on R10, 15 min
     - SIGNOFF PASS: setup +27.9, hold +8.1 (FF), 16.43 mW on the full-rate tile workload, IR 0.30%
   * - S9
     - ``signoff run signoff/sinr_top.toml --only slack,electrical,clocks`` on R11
     - PASS: setup +18.6, hold +8.1 (FF), latency 446 ps, skew 47.2 ps, port skew 20.3 ps
   * - S10
     - ``signoff run signoff/sinr_top.toml --only grid,power,ir`` on R11, tiles at S8's 16.43 mW
     - PASS: 306.4 mW at TT, IR 2.01% VDD and 2.24% VSS (at u_tile2)
   * - S11
     - ``signoff run signoff/sinr_top.toml --only slack,electrical,clocks`` on R12
     - PASS: setup +24.7, hold +8.1 (FF)
   * - L1
     - ``make loop-report`` on R5 and R9 (``accumulator_loops.txt``)
     - PASS: 20 worst loop paths per instance, +71.9 to +78.3 ps, depth 14 to 15; the bad case (period cut to 578.168 ps) fails as it must
   * - C1
     - ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` from a fresh clone of 82c117d, empty build folder
     - stopped: the tile failed the rebuilt check alone (its views were never built), 26 checks passed (``clean_build.rst``)
   * - C2
     - the same on 67cadb8, 55 min 51 s
     - SIGNOFF PASS at both levels, own scripts pass, R10 and R12 rebuilt byte for byte; setup tile +27.9, top +24.7, hold +8.1 and +8.1 (FF), 16.43 and 305.2 mW, IR tile 0.30%, top 2.24% (``clean_build.rst``)
   * - C3
     - release 1.0: ``make signoff THREADS=12`` from a fresh clone of 8e7cf0e, then ``make handoff``, ``make loop-report``, ``make path-excerpts``; 60 min 14 s and 14 min 26 s
     - SIGNOFF PASS at both levels with the record check comparing against C2, figures equal to C2's, own scripts pass, hand-off of 16 files with its manifest, loop report +71.5 to +78.0 ps (``clean_build.rst``)
   * - S12
     - ``signoff run --only slack,electrical,clocks`` on R16 and on R15
     - PASS: tile setup +27.2, hold +2.4 (FF); top setup +48.5, hold +0.26 (FF) and +14.5 (SS), latency 432.7 ps, skew 65.2 ps, port skew 33.7 ps
   * - S13
     - ``signoff run --only slack,electrical,clocks`` on R17 (and E1, and R17 with a routed hold margin of 2 ps)
     - PASS on R17: setup +64.8, hold +0.85 (FF) and +18.3 (SS), latency 364.0 ps, skew 41.9 ps, port skew 21.6 ps, clock slew 33.4 ps; FAIL on E1 (hold -7.7 ps at FF on an ingest input, latency 413.7 ps) and on R17 with 2 ps (hold -1.4 ps at FF, two endpoints in ``u_feeder7``)
   * - C4
     - release 1.1: ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` from a fresh clone of 7975155 with the lock beside it, then ``make handoff``, ``make loop-report``, ``make path-excerpts``; 51 min 20 s and 14 min 0 s
     - SIGNOFF PASS at both levels with the lock check passed, own scripts pass, R16 and R15 rebuilt byte for byte; setup tile +27.2, top +48.5, hold +2.4 and +0.26 (FF), 16.34 and 303.9 mW, IR tile 0.29%, top 2.23%, 2,281 hold cells, latency 432.7 ps (``clean_build.rst``)
   * - C5
     - the same on 8189ba7 on a replaced machine, and ``make images``; 28 min 49 s and 8 min 32 s
     - SIGNOFF PASS at both levels, lock check passed, figures and hand-off checksums equal to C4's but the two hand-off SDCs' run label (``clean_build.rst``)
   * - C6
     - release 1.1: ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` from a fresh clone of 33ab14a with the lock beside it, then ``make handoff`` (twice, the second with the run label R17), ``make loop-report``, ``make path-excerpts``, ``make images``, ``make power-groups``; 28 min 51 s and 8 min 22 s
     - SIGNOFF PASS at both levels with the lock check passed, own scripts pass, tile R16 byte for byte; top R17: setup +64.8, hold +0.85 (FF) and +18.3 (SS), latency 364.0 ps, 302.8 mW (top's own cells 42.81), IR 2.23%, 1,958 hold cells (``clean_build.rst``)
   * - S14
     - whole ``signoff run signoff/sinr_top_eco1.toml`` on R18, in the working build; the same configuration without ``test=framing`` for bench, coverage, mutants and gate-level runs
     - FAIL: bench, gate-level runs, coverage and mutants on the locked ``test=framing`` (12 beats of user 11 read -10 dB), ``levels`` (no tile run in that build) and ``record`` (no row yet); 26 checks passed, frozen and DRC among them; setup +47.1, hold +1.2 (FF). Without ``test=framing``: bench, coverage, gate-level runs and mutants (93.3%) pass (``eco1.rst``)
   * - S15
     - ``signoff run --only slack,clocks,electrical,frozen,goals`` on R18-3
     - PASS: setup +40.0 on the new lookup path, released paths +59.0, hold +1.2 (FF), frozen keeps ports, pins, pin order, outline and placement
   * - C7
     - release 1.2: ``make signoff THREADS=10 SIGNOFF_ARGS=--record`` from a fresh clone of aeb198e with the lock beside it, then at fee4789 ``make equiv-sinr_top_eco1``, ``make handoff``, ``make loop-report``, ``make path-excerpts``, ``make images``; 2 h 2 min 16 s (beside a CI run) and 13 min 35 s
     - SIGNOFF PASS tile and release 1.1's top (R16 and R17 byte for byte C6's), SIGNOFF OPEN ECO top R18-3 (the locked framing run and the checks it stops, all pending); lock passed; own scripts pass on both tops; ECO: setup +40.0, hold +1.2 (FF), latency 364.2 ps, 302.8 mW, 258 cells added, 540 nets rerouted (``clean_build.rst``, ``eco1.rst``)
   * - S16
     - ``signoff run --only lock,design,bench`` on the revised patches, in the working build
     - FAIL only on the pending rows of the framing run, which no longer fails: all 14 bench runs pass, ``test=framing`` included; rows removed
   * - S17
     - ``signoff run --only frozen,slack,parasitics`` on R19-1, R19-3, R19-4 and R19-5, each a configuration copy that names the layout
     - PASS each: setup +43.9, +56.8, +79.2, +68.3; hold +1.2 (FF) in all; 225, 226, 344 and 236 cells added; 514, 430, 616 and 440 nets rerouted
   * - C8
     - ``make signoff THREADS=10 SIGNOFF_ARGS=--record`` from a fresh clone of 6821758 with the lock beside it; 1 h 54 min 28 s
     - SIGNOFF PASS tile, release 1.1's top and ECO top R19-5 (31 passed); lock passed; own scripts pass; superseded by C9 for the ECO's better cases (``clean_build.rst``)
   * - C9
     - release 1.3: ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a fresh clone of 1af73b9 with the lock beside it, then ``make handoff``, ``make loop-report``, ``make path-excerpts``, ``make images``; 2 h 10 min 8 s and 13 min 19 s
     - SIGNOFF PASS tile, release 1.1's top (R16 and R17 byte for byte) and ECO top R19-5 (31 passed); lock passed; own scripts pass; ECO: setup +68.3, hold +1.2 (FF), latency 364.2 ps, 302.8 mW, 236 cells added, 440 nets rerouted (``clean_build.rst``, ``eco1.rst``)
   * - S18
     - whole ``signoff run signoff/sinr_tile.toml`` on R20, in the working build
     - SIGNOFF PASS (29 passed): setup +29.5, hold +1.7 (FF) and +9.4 (SS), 16.61 mW, equivalence and rtl with the spare flops present
   * - S19
     - ``signoff run --only frozen,structure,slack,electrical,clocks,goals`` on R22-4
     - frozen passes with ``base_layers`` (0 cells added, removed, moved or resized), structure passes with spare ties left open; FAIL slew (320.7 ps against 320 at one lookup input) and hold at FF on three ingest inputs of the base (-1.1 ps)
   * - S20
     - ``signoff run --only slack,electrical,clocks`` on R21-5 and R22-5
     - FAIL: base hold at FF -1.5 ps on ingest_tdata[70] and two other bits; ECO 13 slews up to 347 ps at the lookup's inputs
   * - S21
     - ``signoff run --only slack,electrical,clocks`` on R21-6 and R22-6
     - PASS both; base hold at FF +1.9 ps (a feeder's channel word), the ingest inputs above +3 ps
   * - C10
     - release 1.4: ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a fresh clone of 4016799 with the lock beside it; 2 h 6 min 55 s
     - SIGNOFF PASS tile R20 and spare top R21; SIGNOFF FAIL ECO top (goal cells_removed: 24 ties whose nets the ECO stage removed); own equivalence proofs of the tile and the ECO top gave no proof (``clean_build.rst``)
   * - C10b
     - in C10's clone at 8572c5a: the ECO stage again, whole ``signoff run signoff/sinr_top_eco1.toml --record``, own checks of ``make signoff`` on both tops, ``make handoff``, ``make loop-report``, ``make path-excerpts``, ``make images``, ``make spare-lists``
     - SIGNOFF PASS ECO top R22 (31 passed; 0 cells added, removed, moved or resized, base layers kept, 437 nets rerouted); lock passed; own scripts pass on both tops; setup +59.4, hold +1.5 (FF), latency 379.7 ps, 305.5 mW (``clean_build.rst``, ``spares.rst``)
   * - S22
     - ``signoff run --only slack,electrical,clocks`` and ``--only power`` on R23-1
     - PASS: setup +57.0, hold +1.1 (FF), latency 378.2 ps, skew 59.0 ps; SRAMs 39.2 mW of their own, top 242.7 mW with the tiles at C10's figure
   * - S23
     - ``signoff run --only slack,electrical,clocks`` on R23-3
     - PASS: setup +46.2, hold +0.1 (FF, the decoder's write words into the router), latency 379.8 ps, skew 59.7 ps
   * - S24
     - ``signoff run --only slack,electrical,clocks`` on R23-4
     - PASS: setup +60.2, hold +1.5 (FF), +10.3 (SS), latency 378.3 ps, skew 52.0 ps, clock slew 34.0 ps at TT
   * - T1
     - the clock-tree stage alone on R23's placement with cluster diameters 45 to 100 um and clusters of 100 and 128 (``power.rst``)
     - no setting earlier than 80 um by more than 3.8 ps at the tree; 80 um kept
   * - C11
     - release 1.5: ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a fresh clone of 7585210 with the lock beside it; 1 h 3 min 10 s; then ``make handoff``, ``make loop-report``, ``make path-excerpts``, ``make images``, ``make spare-lists``, ``make power-groups``, ``make hold-tables``
     - SIGNOFF PASS tile R20 (28 passed) and top R23 (30 passed); lock passed; own scripts pass; setup +60.2, hold +1.5 (FF), 242.5 mW, latency 378.3 ps, 1,861 hold cells (``clean_build.rst``, ``power.rst``)
   * - F4
     - the new stage gate (``final_SS.timing``, ``final_FF.timing``), ``make check-slack`` at the placed, tree and final stages, ``make clock-report`` and both failing cases, with the previous scripts too, in the working build on a replaced machine (layouts byte for byte R20 and R23)
     - gate: tile setup +21.9, hold +8.6 (SS) and +1.2 (FF); top setup +51.5, hold +11.9 (SS) and +2.2 (FF); tree stage of the top hold -0.1 (not gated in CI); clock report 382.1 ps OPEN; the previous scripts fail both new failing cases (``gates.rst``)
   * - C12
     - release 1.5 at commit 9a7c660: ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a fresh clone with the lock beside it; 44 min 5 s; then ``make handoff``
     - SIGNOFF PASS tile R20 (28 passed) and top R23 (30 passed); lock passed; own scripts pass, the new slack gate and clock report included; layouts, ``runs/signoff.csv`` and hand-off files byte for byte C11's (``clean_build.rst``)
