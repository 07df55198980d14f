Top sign-off (S7)
=================

``signoff run signoff/sinr_top.toml -j 12 --record`` on run R9, in the same
build folder as the tile's own whole run S6 (``SIGNOFF PASS sinr_tile``),
both from this checkout. Wall time 39 min 30 s, peak memory 14 GB. The
summary lines and the notes, as the command printed them (the scratch path of
the build folder shortened to ``build/``):

.. code-block:: text

   signoff 1.6d: sinr_top (block, asap7); logs in build/signoff/sinr_top
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      4 of 4 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 71 s
           note: cells inside sinr_tile are not counted
   PASS  placement    4 of 4 items passed, 84 s
   PASS  structure    6 of 6 items passed, 91 s
   PASS  design       14 of 14 items passed, 96 s
   PASS  coverage     4 of 4 items passed, 116 s
           note: 17 points in constant functions, or in code that constants switch off, are not counted
           note: 1 of 341 points left out, in packet_decoder: the state register holds only the named states, so the default arm is unreachable
   PASS  bench        14 of 14 items passed, 151 s
   PASS  grid         7 of 7 items passed, 218 s
   PASS  crossings    2 of 2 items passed, 223 s
           note: mode scan_shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
   PASS  equiv        6 of 6 items passed, 287 s
           note: compared only with scan_en = 0, sinr_tile/scan_in = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  parasitics   3 of 3 items passed, 453 s
   PASS  electrical   13 of 13 items passed, 454 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        36 of 36 items passed, 463 s
           note: paths that touch fakeram7_64x256, fakeram_256x128 are estimates: the timing views are typical only
           note: timed by the project's Liberty views as given, not flat: sinr_tile
   PASS  corners      11 of 11 items passed, 463 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  macros       15 of 15 items passed, 466 s
   PASS  gatesim      22 of 22 items passed, 743 s
   PASS  rtl          7 of 7 items passed, 780 s
           note: compared only with scan_en = 0, sinr_tile/scan_in = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
           note: not a full proof: 11 of 71648 compare points rest on 20000 random cycles (u_post_processor.scaled_s21[4], u_post_processor.scaled_s21[5], u_post_processor.scaled_s21[6] and 8 more)
   PASS  lvs          7 of 7 items passed, 815 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256, fakeram_256x128
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
           note: traced to their pins, and not checked inside: sinr_tile
   PASS  power        3 of 3 items passed, 1010 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: each sinr_tile counts with the 3.103 mW of its own run
           note: the power of fakeram_256x128, fakeram7_64x256 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  exceptions   3 of 3 items passed, 1212 s
   PASS  constrained  19 of 19 items passed, 1213 s
   PASS  clocks       10 of 10 items passed, 1214 s
   PASS  sdc          20 of 20 items passed, 1214 s
           note: the design's flow.sdc names constraints/sinr_top.flow.sdc, which the main [[mode]] does not list
   PASS  routing      6 of 6 items passed, 1431 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  ir           2 of 2 items passed, 1454 s
           note: static, with ideal supplies: VDD at the 285 points of power.sources; VSS at the 255 points of power.sources
   PASS  mutants      2 of 2 items passed, 1542 s
           note: survivor 2 (all): rtl/lane_product.sv:64: u_tile0.u_accumulator.rst_n inverted in 'stage_kind[stage] <= '0', in the logic of u_tile0.u_product.stage_kind
           note: survivor 95 (control): rtl/feeder.sv:239: u_feeder1.next_valid stuck at 1
   PASS  drc          3 of 3 items passed, 2409 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256, fakeram_256x128
           note: the deck ran on 287 of the die's 1431 windows; --seed draws others
           note: 309150 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_group_cycles=1152 bench_group_chunks=8 bench_channel_update_cycles=2580 synth_cells=44247 die_area_um2=1.3667e+05 core_area_um2=1.3331e+05 cell_area_um2=11247 wire_length_um=1.243e+06 power_mw=199.05 period_ns=0.67817 setup_slack_ns=0.020772 hold_slack_ns=0.004997 timed_endpoints=1.0078e+05 exceptions=2 excepted_endpoints=0 group_cycles_per_chunk=144
   SIGNOFF PASS sinr_top: 30 passed; not applicable: frozen, antenna, faults, record

The figures beside each check (from ``report.json`` of that run):
clock latency 415 ps, clock skew 78.8 ps, port skew 19.9 ps, IR drop
0.89% on VDD and 1.09% on VSS (limit 2.5%), power 199.1 mW at TT of which
154.0 mW in the SRAM and tile macros and 3.2 mW leakage. The recorded
figures are in ``signoff.csv``.
