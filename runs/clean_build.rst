Clean-build sign-off
====================

Each run below is ``make signoff THREADS=12`` in a fresh clone with an empty build
folder, so that every level was synthesized, laid out, signed off and
checked from the checkout alone. Each run used its own clone under the
scratch disk.

C1: views missing
-----------------

The first run (commit 82c117d, ``SIGNOFF_ARGS=--record``) built both levels
to GDS and then failed the tile's whole sign-off on one check alone::

   ERROR rebuilt      0 of 1 items passed, 0 s
           error run: rebuilt.built: there is no file build/sinr_tile/views/sinr_tile.lef
   SIGNOFF FAIL sinr_tile (not signed off): 26 passed; failed: rebuilt; ...

Sign-off holds the committed tile views to views built afresh, and
``make signoff`` never built them. It now depends on
``build/sinr_tile/views/done``. The run was stopped during the top's
sign-off.

C2: both levels signed off
--------------------------

``make signoff THREADS=12 SIGNOFF_ARGS=--record`` on commit 67cadb8, from a
fresh clone with an empty build folder.

======================  ====================================================
Item                    Result
======================  ====================================================
Wall time               55 min 51 s, layout of both levels about 13 min
Peak memory             14.5 GB in one process (the top's sign-off); the
                        machine's used memory peaked at 28.7 GB with other
                        work beside it
Layouts                 tile R10 and top R12 again, byte for byte (DEF and
                        GDS compared with the working build)
Tile                    ``SIGNOFF PASS sinr_tile: 27 passed; not applicable:
                        lock, frozen, macros, antenna, levels, faults,
                        record``
Top                     ``SIGNOFF PASS sinr_top: 29 passed; not applicable:
                        lock, frozen, antenna, faults, record``
Own scripts             all passed, each failing case failed as it must
======================  ====================================================

The lock check had nothing to compare in the clone, whose folder has no
locked limits beside it. In the working checkout it passed (S8). The
record check wrote the figures into ``runs/signoff.csv`` instead of
comparing them, which ``--record`` asks for.

.. list-table:: Figures of C2
   :header-rows: 1

   * - Figure
     - Tile
     - Top
   * - Setup at SS (ps)
     - +27.9
     - +24.7
   * - Hold at SS / FF (ps)
     - +21.4 / +8.1
     - +25.5 / +8.1
   * - Scan shift setup at SS (ns)
     - +8.88
     - +8.67
   * - Clock latency at SS, skew, port skew (ps)
     - 184, 6.2, 2.5
     - 447, 48.6, 21.1
   * - Power at TT (mW)
     - 16.43 (tile workload)
     - 305.2 (top workload), an estimate since each SRAM counts 1.2 mW
   * - Static drop VDD / VSS (% of 0.7 V)
     - 0.23 / 0.30 (share 0.5)
     - 2.01 / 2.24 (share 2.5)
   * - Cells from synthesis
     - 15,119
     - 44,274 (sign-off's count, buffers and ties aside)
   * - Die area (um2)
     - 3,415.3 (goal 3,416)
     - 136,675 (goal 136,675)
   * - Throughput
     -
     - 1,152 cycles for 8 chunks, 144 a chunk (goal 144)

The worst drop of either rail is 0.30% in the tile and 2.24% in the top,
2.54% together against the 3% that the two levels share.

The own scripts in the same run: stage slack (tile WNS +22.1 ps, top
+6.2 ps at the flow's final stage), scan shift through all 2 and 16 chains,
reset to known outputs, SLVT 27.0% tile, 3.1% top, 19.3% design, flat
timing of the loops and tile pins at SS and FF, port slack, port
registers, clock gating, clock report, floorplan, and equivalence of both
final netlists with the RTL (top in 74 s).

Paths
~~~~~

The three worst paths of each level at its limiting corner, from C2's
timing reports (``make path-excerpts``, ``scripts/path_excerpt.py``). Depth
counts the cells between the two flops. The worst hold paths are scan
hops, which repair leaves at the 8 ps uncertainty plus a little.

.. table:: sinr_tile, setup at SS, mode func (run C2)

   ==========  =================================  ============================================  ============  =============  =====
   Slack (ps)  Startpoint                         Endpoint                                      Arrival (ps)  Required (ps)  Depth
   ==========  =================================  ============================================  ============  =============  =====
   +27.9       ``u_operands.in_w[24]$_DFF_P_``    ``u_product.product_iq_high[0][21]$_DFF_P_``  793.5         821.4          16
   +27.9       ``u_power.rounded_im[3]$_DFF_P_``  ``u_power.power[29]$_DFF_P_``                 793.6         821.4          16
   +28.5       ``u_power.rounded_im[5]$_DFF_P_``  ``u_power.power[28]$_DFF_P_``                 787.2         815.7          17
   ==========  =================================  ============================================  ============  =============  =====

.. table:: sinr_tile, hold at FF, mode func (run C2)

   ==========  ===============================  ===============================  ============  =============  =====
   Slack (ps)  Startpoint                       Endpoint                         Arrival (ps)  Required (ps)  Depth
   ==========  ===============================  ===============================  ============  =============  =====
   +8.1        ``u_operands.in_w[91]$_DFF_P_``  ``u_operands.in_w[94]$_DFF_P_``  120.6         112.6          0
   +8.6        ``u_operands.in_w[59]$_DFF_P_``  ``u_operands.in_w[61]$_DFF_P_``  122.1         113.5          0
   +8.9        ``u_operands.in_w[42]$_DFF_P_``  ``u_operands.in_w[46]$_DFF_P_``  122.9         114.0          0
   ==========  ===============================  ===============================  ============  =============  =====

.. table:: sinr_top, setup at SS, mode func (run C2)

   ==========  ===============================================  ===========================================  ============  =============  =====
   Slack (ps)  Startpoint                                       Endpoint                                     Arrival (ps)  Required (ps)  Depth
   ==========  ===============================================  ===========================================  ============  =============  =====
   +24.7       ``u_read_sequencer.last_layer[1]$_SDFFE_PP0P_``  ``u_read_sequencer.users[19]$_SDFFE_PP0P_``  1047.6        1072.2         16
   +25.7       ``u_feeder2.next_pc_slice[0]$_SDFF_PP0_``        ``u_feeder2.op_w[56]$_DFF_P_``               1056.0        1081.7         9
   +26.7       ``u_read_sequencer.last_layer[1]$_SDFFE_PP0P_``  ``u_read_sequencer.users[17]$_SDFFE_PP0P_``  1045.4        1072.1         16
   ==========  ===============================================  ===========================================  ============  =============  =====

.. table:: sinr_top, hold at FF, mode func (run C2)

   ==========  =========================================================  ==========================================================  ============  =============  =====
   Slack (ps)  Startpoint                                                 Endpoint                                                    Arrival (ps)  Required (ps)  Depth
   ==========  =========================================================  ==========================================================  ============  =============  =====
   +8.1        ``u_post_processor.u_leakage_delay.stages[3][5]$_DFF_P_``  ``u_post_processor.u_leakage_delay.stages[4][15]$_DFF_P_``  269.1         261.0          0
   +8.1        ``u_result_port.g_entry[6].stored[9]$_DFF_P_``             ``u_result_port.g_entry[6].stored[11]$_DFF_P_``             277.6         269.5          0
   +9.0        ``u_feeder0.precoder_b_word[14]$_DFF_P_``                  ``u_feeder0.precoder_b_word[151]$_DFF_P_``                  278.5         269.5          0
   ==========  =========================================================  ==========================================================  ============  =============  =====

What was not checked
~~~~~~~~~~~~~~~~~~~~

- DRC drew 287 of the top's 1,431 windows and 36 of the tile's 40.
- The rtl check left 11 of the top's 71,648 compare points (the
  post-processor's ``scaled_s21``) and 885 of the tile's 5,236 (the power
  unit's products) to 20,000 random cycles. The project's own equivalence
  proofs of both levels passed in the same run.
- LVS traced the GDS's metal and vias to the cells' pins, since the kit has
  no LVS deck, and took the SRAMs as black boxes at their LEF pins.
- SRAM timing and power come from the kit's typical-only views.

signoff/pending holds no row: nothing failed.

C3: release 1.0
---------------

``make signoff THREADS=12`` on commit 8e7cf0e, from a fresh clone with an
empty build folder, then ``make handoff``, ``make loop-report`` and
``make path-excerpts`` in the same clone. This time the record check
compared the figures with C2's in ``runs/signoff.csv`` and passed.

======================  ====================================================
Item                    Result
======================  ====================================================
Wall time               ``make signoff`` 60 min 14 s, ``make handoff``
                        14 min 26 s; CI ran beside the sign-off at a lower
                        priority
Peak memory             14.5 GB in one process; 28.6 GB used on the machine
Layouts                 R10 and R12 again, DEF and GDS equal to C2's
Tile                    ``SIGNOFF PASS sinr_tile: 28 passed; not applicable:
                        lock, frozen, macros, antenna, levels, faults``
Top                     ``SIGNOFF PASS sinr_top: 30 passed; not applicable:
                        lock, frozen, antenna, faults``
Own scripts             all passed, each failing case failed as it must
Figures                 those of C2, to the digit
Loop report             20 paths per instance, +71.5 to +78.0 ps, depth 14
                        to 15, 7 SLVT and 38 LVT cells over the 20 paths
                        (``accumulator_loops.txt``)
======================  ====================================================

The manifest that ``make handoff`` wrote (sizes in bytes, checksums cut
short here; every file was made at commit 8e7cf0e, tree clean):

=========================  =========  ========  =================================
File                       Bytes      sha256    Made by
=========================  =========  ========  =================================
sinr_top.gds               142449064  43ccd9b8  build/sinr_top/final.gds, R12
sinr_top.v                 16868183   a4868610  build/sinr_top/final.v, R12
sinr_top.spef              68885330   6cc7150b  build/sinr_top/final.spef, R12
sinr_top.lef               63621      d6fdda10  build/sinr_top/views/done, R12
sinr_top_SS.lib            1011457    753151b0  build/sinr_top/views/done, R12
sinr_top_TT.lib            1020858    ea8da677  build/sinr_top/views/done, R12
sinr_top_FF.lib            1018475    bd182c4a  build/sinr_top/views/done, R12
sinr_top.func.sdc          188313     40dfc5be  the func SDC resolved on R12
sinr_top.scan_shift.sdc    178994     15241600  the scan_shift SDC resolved on R12
sinr_tile.gds              20276096   beb15793  build/sinr_tile/final.gds, R10
sinr_tile.v                2483346    f61d98c8  build/sinr_tile/final.v, R10
sinr_tile.spef             10657198   f54e66ee  build/sinr_tile/final.spef, R10
sinr_tile.lef              56240      b4a8bc7c  build/sinr_tile/views/done, R10
sinr_tile_SS.lib           1070033    2105c116  build/sinr_tile/views/done, R10
sinr_tile_TT.lib           1039827    a3fbd366  build/sinr_tile/views/done, R10
sinr_tile_FF.lib           1009972    491c000c  build/sinr_tile/views/done, R10
=========================  =========  ========  =================================

The hand-off's clock and port tables, which the integration notes carry,
came out equal to those of the working build of the same layouts.

C4: first build of release 1.1 (R15)
------------------------------------

C4 and C5 built release 1.1 with top layout R15. They were superseded by
C6, which built it with the faster tree of R17; their records stay here.

``make signoff THREADS=12 SIGNOFF_ARGS=--record`` on commit 7975155, from
a fresh clone with an empty build folder, placed so that the locked limits
and testbench stood beside it, then ``make handoff``, ``make loop-report``
and ``make path-excerpts`` in the same clone. With the lock present, the
lock check ran at both levels and passed. The record check wrote the new
figures into ``runs/signoff.csv`` instead of comparing them, which
``--record`` asks for; the figures that moved from C3 are the cell area,
hold, power, setup and wire length of both levels and the top's count of
cells from synthesis.

======================  ====================================================
Item                    Result
======================  ====================================================
Wall time               ``make signoff`` 51 min 20 s, ``make handoff``
                        14 min 0 s, ``make loop-report`` 29 s; 65 min 50 s
                        in all
Peak memory             13.96 GB in one process (the top's sign-off);
                        ``make handoff`` 1.75 GB
Layouts                 tile R16 and top R15 again, DEF and GDS equal byte
                        for byte to the working build's
Tile                    ``SIGNOFF PASS sinr_tile: 28 passed; not applicable:
                        frozen, macros, antenna, levels, faults, record``
Top                     ``SIGNOFF PASS sinr_top: 30 passed; not applicable:
                        frozen, antenna, faults, record``
Own scripts             all passed, each failing case failed as it must
Loop report             20 paths per instance, +72.2 ps worst in all eight
                        instances (``accumulator_loops.txt``)
======================  ====================================================

.. list-table:: Figures of C4 beside release 1.0's (C2 and C3)
   :header-rows: 1

   * - Figure
     - Tile C4
     - Tile C2
     - Top C4
     - Top C2
   * - Setup at SS (ps)
     - +27.2
     - +27.9
     - +48.5
     - +24.7
   * - Hold at SS / FF (ps)
     - +10.8 / +2.4
     - +21.4 / +8.1
     - +14.5 / +0.26
     - +25.5 / +8.1
   * - Scan shift setup at SS (ns)
     - +8.82
     - +8.88
     - +8.71
     - +8.67
   * - Clock latency at SS (ps)
     - 184
     - 184
     - 432.7
     - 447
   * - Clock skew, port skew (ps)
     - 6.6, 2.8
     - 6.2, 2.5
     - 65.2, 33.7
     - 48.6, 21.1
   * - Power at TT (mW)
     - 16.34
     - 16.43
     - 303.9
     - 305.2
   * - Static drop VDD / VSS (% of 0.7 V)
     - 0.23 / 0.29
     - 0.23 / 0.30
     - 2.00 / 2.23
     - 2.01 / 2.24
   * - Cell area without fill (um2)
     - 2,304.7
     - 2,321.8
     - 10,773.5
     - 11,226.2
   * - Hold cells, routed
     - 38
     - 262
     - 2,281
     - 10,054
   * - Cells from synthesis (sign-off's count)
     - 15,119
     - 15,119
     - 44,285
     - 44,274
   * - Die area (um2)
     - 3,415.3
     - 3,415.3
     - 136,674.6
     - 136,674.6

The worst rails drop 2.23% in the top and 0.29% in the tile, 2.52%
together against the 3%. Throughput is 1,152 cycles for 8 chunks, 144 a
chunk, as before.

The manifest that ``make handoff`` wrote, with C5's beside it (sizes in
bytes, checksums cut short here; the sizes are C5's, and equal C4's where
the checksums agree). The files are those of layouts R15 and R16, but the manifest
labels them R12 and R10, the hand-off's defaults at commit 7975155, which
were corrected after the run. Its tree was dirty only in
``runs/signoff.csv``, which the record check had just written.

=========================  =========  ========  ========
File                       Bytes      C4        C5
=========================  =========  ========  ========
sinr_top.gds               136626444  69eb2909  same
sinr_top.v                 16212172   1d1731da  same
sinr_top.spef              65595808   9bcb32e5  same
sinr_top.lef               63621      d6fdda10  same
sinr_top_SS.lib            1013005    67bd2c7c  same
sinr_top_TT.lib            1023240    547e401f  same
sinr_top_FF.lib            1015215    86f63f39  same
sinr_top.func.sdc          183273     03b667e0  36c3a972
sinr_top.scan_shift.sdc    184754     d95b5f12  2d63b3de
sinr_tile.gds              20236476   2edcedeb  same
sinr_tile.v                2466538    e90b0c92  same
sinr_tile.spef             10599798   070cc745  same
sinr_tile.lef              56240      b4a8bc7c  same
sinr_tile_SS.lib           1072241    97c80264  same
sinr_tile_TT.lib           1040593    bb8a2b85  same
sinr_tile_FF.lib           1009347    e5a92f5c  same
=========================  =========  ========  ========

C5: C4 again, on a replaced machine
-----------------------------------

The machine of C4 was replaced, and its build folders went with it. C5
repeated the release run on commit 8189ba7, which adds to 7975155 only
records, the renewed ``runs/signoff.csv`` and the hand-off's and loop
report's run labels: ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` from
a fresh clone with an empty build folder and the lock beside it, then
``make handoff``, ``make loop-report``, ``make path-excerpts`` and ``make
images`` in the same clone.

======================  ====================================================
Item                    Result
======================  ====================================================
Wall time               ``make signoff`` 28 min 49 s (layout of both levels
                        about 3 min), ``make handoff`` 8 min 32 s,
                        ``make loop-report`` 12 s
Peak memory             13.8 GB in one process; ``make handoff`` 1.75 GB
Layouts                 R16 and R15 again: GDS, netlist, SPEF, LEF and
                        Liberty equal byte for byte to C4's, by the
                        manifests' checksums
Tile                    ``SIGNOFF PASS sinr_tile: 28 passed; not applicable:
                        frozen, macros, antenna, levels, faults, record``
Top                     ``SIGNOFF PASS sinr_top: 30 passed; not applicable:
                        frozen, antenna, faults, record``
Record                  ``runs/signoff.csv`` written again with the same
                        values as C4's
Own scripts             all passed, each failing case failed as it must
Hand-off                16 files, every checksum equal to C4's but the two
                        SDCs, whose header names the run (R15 here, R12 in
                        C4); clock and port tables equal to C4's
Loop report             equal to C4's but its first line, which names the
                        layouts
======================  ====================================================

Sign-off figures of C5 that C4's kept records lack: tile clock latency
184.0 ps at SS, skew 6.6 ps, port skew 2.8 ps, clock slew 22.7 ps; top
clock slew 23.6 ps; rtl check leaves 885 of the tile's 5,236 and 12 of the
top's 71,648 compare points to 20,000 random cycles; DRC drew 36 of the
tile's 40 windows and 287 of the top's 1,431; mutants tile 100% (control
90%), top 96.7% (control 100%). The project's port slack check read, on the
top, setup at SS and hold at FF: ingest inputs +78.8 and +8.2 ps,
``ingest_tready`` +178.7 and +44.1, result outputs +181.9 and +17.1,
``result_tready`` +47.8 and +26.3, ``rst_n`` +76.3 and +35.4.

Paths
~~~~~

The three worst paths of each level at its limiting corner, from C5's
timing reports (``make path-excerpts``). The top's worst hold paths end at a
tile's ``op_`` input and in the result return, each within a ps of the
limit; the repair on routed wires works to 2 ps on the router's extraction.

.. table:: sinr_tile, setup at SS, mode func (run C5)

   ==========  =================================  ============================================  ============  =============  =====
   Slack (ps)  Startpoint                         Endpoint                                      Arrival (ps)  Required (ps)  Depth
   ==========  =================================  ============================================  ============  =============  =====
   +27.2       ``u_operands.in_w[24]$_DFF_P_``    ``u_product.product_iq_high[0][21]$_DFF_P_``  793.9         821.1          16
   +27.8       ``u_power.rounded_im[3]$_DFF_P_``  ``u_power.power[29]$_DFF_P_``                 793.2         821.0          16
   +28.5       ``u_power.rounded_im[5]$_DFF_P_``  ``u_power.power[28]$_DFF_P_``                 786.8         815.3          17
   ==========  =================================  ============================================  ============  =============  =====

.. table:: sinr_tile, hold at FF, mode func (run C5)

   ==========  ===============================  ============================================  ============  =============  =====
   Slack (ps)  Startpoint                       Endpoint                                      Arrival (ps)  Required (ps)  Depth
   ==========  ===============================  ============================================  ============  =============  =====
   +2.4        ``u_operands.in_w[12]$_DFF_P_``  ``u_product.product_qi_high[0][11]$_DFF_P_``  127.8         125.4          0
   +2.5        ``u_operands.in_w[74]$_DFF_P_``  ``u_product.product_ii_high[2][15]$_DFF_P_``  124.5         122.0          0
   +2.6        ``u_operands.in_w[73]$_DFF_P_``  ``u_product.product_ii_high[2][16]$_DFF_P_``  125.0         122.4          0
   ==========  ===============================  ============================================  ============  =============  =====

.. table:: sinr_top, setup at SS, mode func (run C5)

   ==========  =================  ============================================  ============  =============  =====
   Slack (ps)  Startpoint         Endpoint                                      Arrival (ps)  Required (ps)  Depth
   ==========  =================  ============================================  ============  =============  =====
   +48.5       ``result_tready``  ``u_result_port.spare_beat[3]$_DFFE_PP_``     982.6         1031.1         17
   +48.9       ``result_tready``  ``u_result_port.main_beat[3]$_SDFFE_PP0P_``   982.0         1030.9         17
   +49.4       ``result_tready``  ``u_result_port.main_beat[12]$_SDFFE_PP0P_``  981.4         1030.8         17
   ==========  =================  ============================================  ============  =============  =====

.. table:: sinr_top, hold at FF, mode func (run C5)

   ==========  ==========================================  ===========================================================  ============  =============  =====
   Slack (ps)  Startpoint                                  Endpoint                                                     Arrival (ps)  Required (ps)  Depth
   ==========  ==========================================  ===========================================================  ============  =============  =====
   +0.3        ``u_feeder1.op_h[11]$_DFF_P_``              ``u_tile1``                                                  275.5         275.2          1
   +0.5        ``u_result_port.spare_beat[47]$_DFFE_PP_``  ``u_result_return.g_tile[3].g_stage[1].stored[45]$_DFF_P_``  284.6         284.1          2
   +0.9        ``u_feeder1.op_h[90]$_DFF_P_``              ``u_tile1``                                                  270.7         269.9          1
   ==========  ==========================================  ===========================================================  ============  =============  =====


C6: release 1.1
---------------

``make signoff THREADS=12 SIGNOFF_ARGS=--record`` on commit 33ab14a, which
builds the top's tree of SLVT buffers over clusters of 64 (layout R17) and
keeps tile layout R16, from a fresh clone with an empty build folder and the
locked limits and testbench beside it; then ``make handoff``, ``make
loop-report``, ``make path-excerpts``, ``make images`` and ``make
power-groups`` in the same clone. The record check wrote the figures into
``runs/signoff.csv``; the top's cell area, hold, power, setup and wire
length moved from C4's, and the tile's figures did not.

======================  ====================================================
Item                    Result
======================  ====================================================
Wall time               ``make signoff`` 28 min 51 s, ``make handoff``
                        8 min 22 s
Peak memory             14.7 GB in one process; ``make handoff`` 1.74 GB
Layouts                 tile R16, byte for byte C4's and C5's; top R17
Tile                    ``SIGNOFF PASS sinr_tile: 28 passed; not applicable:
                        frozen, macros, antenna, levels, faults, record``
Top                     ``SIGNOFF PASS sinr_top: 30 passed; not applicable:
                        frozen, antenna, faults, record``
Lock                    passed at both levels
Own scripts             all passed, each failing case failed as it must
Loop report             20 paths per instance, +72.2 to +78.3 ps in all
                        eight instances, depth 14 to 15, 7 SLVT and 38 LVT
                        cells (``accumulator_loops.txt``)
======================  ====================================================

The first ``make handoff`` labelled the top's files R15, the default of that
commit, and left the two hand-off SDCs and the port tables made under that
label, because the label is no input of those targets. They were removed
and made again with ``HANDOFF_RUN_sinr_top=R17``; the default is R17 now.

.. list-table:: Figures of C6 (release 1.1) beside C4 and C2 (release 1.0)
   :header-rows: 1

   * - Figure
     - Top C6 (R17)
     - Top C4 (R15)
     - Top C2 (R12)
   * - Setup at SS (ps)
     - +64.8
     - +48.5
     - +24.7
   * - Hold at SS / FF (ps)
     - +18.3 / +0.85
     - +14.5 / +0.26
     - +25.5 / +8.1
   * - Scan shift setup at SS (ns)
     - +8.70
     - +8.71
     - +8.67
   * - Clock latency at SS, TT, FF (ps)
     - 364.0, 277.1, 229.7
     - 432.7, 318.8, 254.1
     - 447, n/a, n/a
   * - Clock skew, port skew, clock slew (ps)
     - 41.9, 21.6, 33.4
     - 65.2, 33.7, 23.6
     - 48.6, 21.1, n/a
   * - Power at TT (mW)
     - 302.8
     - 303.9
     - 305.2
   * - Static drop VDD / VSS (% of 0.7 V)
     - 2.00 / 2.23
     - 2.00 / 2.23
     - 2.01 / 2.24
   * - Cell area without fill (um2)
     - 10,629.0
     - 10,773.5
     - 11,226.2
   * - Standard cells without fill and taps
     - 53,878
     - 54,319
     - n/a
   * - Hold cells, routed
     - 1,958
     - 2,281
     - 10,054
   * - Clock buffers (tree and SRAM branches)
     - 1,299
     - 1,397
     - 1,433
   * - SLVT share of the top's cells
     - 4.79%
     - 2.93%
     - 3.1%

The tile's figures are those of C4 (R16). The worst rails drop 2.23% in the
top and 0.29% in the tile, 2.52% together. Throughput stays 144 cycles a
chunk, and the die 136,674.6 um2.

Power of the top at TT by group (``make power-groups``, sign-off's
per-instance table, the top workload; the tiles at their own run's
16.34 mW, the SRAMs at 1.2 mW each):

=====================  ======  ======  ======
Group (mW)             C6      C4      C3
=====================  ======  ======  ======
Clock network          9.51    10.64   10.64
Registers              22.97   22.93   22.93
Combinational          10.17   10.20   10.08
Hold cells (in it)     0.16    0.19    1.06
Top's own cells        42.81   43.96   44.71
Tiles                  130.68  130.68  131.43
SRAMs                  129.28  129.25  129.08
Total                  302.77  303.89  305.23
=====================  ======  ======  ======

Sign-off's rtl check left 10 of the top's 71,648 compare points and 885 of
the tile's 5,236 to 20,000 random cycles; DRC drew 287 of the top's 1,431
windows and 36 of the tile's 40; mutants top 96.7% (control 100%), tile
100% (control 90%). The project's port slack check read, on the top, setup
at SS and hold at FF: ingest inputs +107.9 and +5.2 ps, ``ingest_tready``
+180.9 and +34.7, result outputs +141.4 and +17.8, ``result_tready`` +97.8
and +6.3, ``rst_n`` +166.6 and +5.2. The 16 chains shift in simulation,
chain 6 with 2,181 flops and the others with 2,190, and chains 1, 7 and 8
return the complement of what went in.

The manifest of the second ``make handoff`` (sizes in bytes, checksums cut
short here; commit 33ab14a, tree dirty only in the three files that the run
writes: ``runs/signoff.csv``, ``runs/accumulator_loops.txt`` and the top's
picture):

=========================  =========  ========  =================================
File                       Bytes      sha256    Made by
=========================  =========  ========  =================================
sinr_top.gds               136443922  fe7767ba  build/sinr_top/final.gds, R17
sinr_top.v                 16249731   46b1dafa  build/sinr_top/final.v, R17
sinr_top.spef              65401401   602086f0  build/sinr_top/final.spef, R17
sinr_top.lef               63621      d6fdda10  build/sinr_top/views/done, R17
sinr_top_SS.lib            1016290    e1142288  build/sinr_top/views/done, R17
sinr_top_TT.lib            1025058    46a00764  build/sinr_top/views/done, R17
sinr_top_FF.lib            1019290    381f0e4e  build/sinr_top/views/done, R17
sinr_top.func.sdc          187593     1273786a  build/sinr_top/handoff/sinr_top.func.sdc, R17
sinr_top.scan_shift.sdc    185474     55067ce9  build/sinr_top/handoff/sinr_top.scan_shift.sdc, R17
sinr_tile.gds              20236476   2edcedeb  build/sinr_tile/final.gds, R16
sinr_tile.v                2466538    e90b0c92  build/sinr_tile/final.v, R16
sinr_tile.spef             10599798   070cc745  build/sinr_tile/final.spef, R16
sinr_tile.lef              56240      b4a8bc7c  build/sinr_tile/views/done, R16
sinr_tile_SS.lib           1072241    97c80264  build/sinr_tile/views/done, R16
sinr_tile_TT.lib           1040593    bb8a2b85  build/sinr_tile/views/done, R16
sinr_tile_FF.lib           1009347    e5a92f5c  build/sinr_tile/views/done, R16
=========================  =========  ========  =================================

Paths
~~~~~

The three worst paths of each level at its limiting corner, from C6's
timing reports (``make path-excerpts``). The top's worst hold paths are the
channel words of ``u_feeder7``, the endpoints that set the routed repair's
margin (``top_clock.rst``).

.. table:: sinr_tile, setup at SS, mode func (run C6)

   ==========  =================================  ============================================  ============  =============  =====
   Slack (ps)  Startpoint                         Endpoint                                      Arrival (ps)  Required (ps)  Depth
   ==========  =================================  ============================================  ============  =============  =====
   +27.2       ``u_operands.in_w[24]$_DFF_P_``    ``u_product.product_iq_high[0][21]$_DFF_P_``  793.9         821.1          16
   +27.8       ``u_power.rounded_im[3]$_DFF_P_``  ``u_power.power[29]$_DFF_P_``                 793.2         821.0          16
   +28.5       ``u_power.rounded_im[5]$_DFF_P_``  ``u_power.power[28]$_DFF_P_``                 786.8         815.3          17
   ==========  =================================  ============================================  ============  =============  =====

.. table:: sinr_tile, hold at FF, mode func (run C6)

   ==========  ===============================  ============================================  ============  =============  =====
   Slack (ps)  Startpoint                       Endpoint                                      Arrival (ps)  Required (ps)  Depth
   ==========  ===============================  ============================================  ============  =============  =====
   +2.4        ``u_operands.in_w[12]$_DFF_P_``  ``u_product.product_qi_high[0][11]$_DFF_P_``  127.8         125.4          0
   +2.5        ``u_operands.in_w[74]$_DFF_P_``  ``u_product.product_ii_high[2][15]$_DFF_P_``  124.5         122.0          0
   +2.6        ``u_operands.in_w[73]$_DFF_P_``  ``u_product.product_ii_high[2][16]$_DFF_P_``  125.0         122.4          0
   ==========  ===============================  ============================================  ============  =============  =====

.. table:: sinr_top, setup at SS, mode func (run C6)

   ==========  ===================================================  ============================================================  ============  =============  =====
   Slack (ps)  Startpoint                                           Endpoint                                                      Arrival (ps)  Required (ps)  Depth
   ==========  ===================================================  ============================================================  ============  =============  =====
   +64.8       ``u_post_processor.u_norm_log2.step_s4[3]$_DFF_P_``  ``u_post_processor.u_norm_log2.interpolation_s5[4]$_DFF_P_``  946.5         1011.3         15
   +65.0       ``u_post_processor.snr_db_s2[7]$_DFF_P_``            ``u_post_processor.snr_l2_s3[15]$_DFF_P_``                    954.0         1019.0         17
   +69.5       ``u_post_processor.snr_db_s2[7]$_DFF_P_``            ``u_post_processor.snr_l2_s3[11]$_DFF_P_``                    947.9         1017.4         15
   ==========  ===================================================  ============================================================  ============  =============  =====

.. table:: sinr_top, hold at FF, mode func (run C6)

   ==========  ======================================  ===========================================  ============  =============  =====
   Slack (ps)  Startpoint                              Endpoint                                     Arrival (ps)  Required (ps)  Depth
   ==========  ======================================  ===========================================  ============  =============  =====
   +0.9        ``u_feeder7.channel_word[36]$_DFF_P_``  ``u_feeder7.channel_band_word[36]$_DFF_P_``  259.5         258.6          1
   +1.2        ``u_feeder7.channel_word[17]$_DFF_P_``  ``u_feeder7.channel_band_word[17]$_DFF_P_``  259.1         257.9          1
   +1.4        ``u_feeder7.channel_word[51]$_DFF_P_``  ``u_feeder7.channel_band_word[51]$_DFF_P_``  259.8         258.4          1
   ==========  ======================================  ===========================================  ============  =============  =====

C7: release 1.2
---------------

``make signoff THREADS=10 SIGNOFF_ARGS=--record`` on commit aeb198e, from
a fresh clone with an empty build folder and the locked limits and
testbench beside it, while a CI run of the same commit shared the machine.
It rebuilds the tile (R16) and release 1.1's top (R17), applies ECO 1 to R17
(R18-3), signs off all three and runs the project's own checks on both tops.
Then, in the same clone pulled to fee4789 (a test of the patched model, the
pictures' and hand-off label's defaults, and the equivalence proof's
netlist name; no built file but the pictures changes), ``make
equiv-sinr_top_eco1``, ``make handoff``, ``make loop-report``, ``make
path-excerpts`` and ``make images``. In C7 itself the ECO's equivalence
proof had taken the patched RTL's synthesized netlist, which was built after
the ECO's layout and so was the newest; fee4789 names the ECO netlist, and
its proof passed (74 s).

======================  ====================================================
Item                    Result
======================  ====================================================
Wall time               ``make signoff`` 2 h 2 min 16 s, ``make handoff``
                        13 min 35 s
Peak memory             15.6 GB in one process; ``make handoff`` 1.75 GB
Layouts                 tile R16 and top R17 byte for byte C6's (GDS
                        2edcedeb and fe7767ba); ECO top R18-3, DEF and GDS
                        equal to the working build's and to the CI run's
Tile                    ``SIGNOFF PASS sinr_tile: 28 passed; not applicable:
                        frozen, macros, antenna, levels, faults, record``
Release 1.1's top       ``SIGNOFF PASS sinr_top: 30 passed; not applicable:
                        frozen, antenna, faults, record``
ECO top                 ``SIGNOFF OPEN sinr_top_eco1 (not signed off): 27
                        passed; open: bench, coverage, mutants, gatesim;
                        not applicable: antenna, faults, record``
ECO without framing     ``SIGNOFF PARTIAL sinr_top_eco1_without_framing``:
                        bench, coverage, gate-level runs and mutants pass
Lock                    passed at all three
Own scripts             all passed on both tops, each failing case failed
                        as it must; the ECO's hold cells 1,958 kept and 7
                        added (open target)
Loop report             ECO top: +72.2 to +78.3 ps in all eight instances
======================  ====================================================

The ECO's open items are all the locked run ``test=framing`` and the checks
that need it to pass (``eco1.rst``). The ECO top's frozen check kept ports,
pins, pin order, outline and placement, with 258 cells added and none
removed, moved or resized, and 540 nets rerouted.

.. list-table:: Figures of C7 (release 1.2's ECO top) beside C6 (release 1.1)
   :header-rows: 1

   * - Figure
     - ECO top C7 (R18-3)
     - Top C6 (R17)
   * - Setup at SS, TT, FF (ps)
     - +40.0, +142.5, +175.1
     - +64.8, +141.5, +174.9
   * - Hold at SS / FF (ps)
     - +18.7 / +1.2
     - +18.3 / +0.85
   * - Scan shift setup at SS (ns)
     - +8.71
     - +8.70
   * - Clock latency at SS, TT, FF (ps)
     - 364.2, 277.2, 229.7
     - 364.0, 277.1, 229.7
   * - Clock skew, port skew, clock slew (ps)
     - 41.9, 21.7, 34.2
     - 41.9, 21.6, 33.4
   * - Power at TT (mW)
     - 302.8 (302.84)
     - 302.8 (302.77)
   * - Static drop VDD / VSS (% of 0.7 V)
     - 2.00 / 2.23
     - 2.00 / 2.23
   * - Cell area without fill (um2)
     - 10,674.5
     - 10,629.0
   * - Placed cells without fill and taps
     - 54,136
     - 53,878
   * - Registers
     - 21,418
     - 21,351
   * - Wire length (um)
     - 1,237,752
     - 1,228,158
   * - SLVT share of the top's cells, of the design's
     - 4.80%, 20.65%
     - 4.79%, 20.67%

The manifest of ``make handoff`` (sizes in bytes, checksums cut short here;
commit fee4789, tree dirty only in ``runs/signoff.csv``, which the run
wrote):

=========================  =========  ========  ==============================================
File                       Bytes      sha256    Made by
=========================  =========  ========  ==============================================
sinr_top.gds               137277522  66350b9c  build/sinr_top_eco1/final.gds, R18-3
sinr_top.v                 16300247   01815f0d  build/sinr_top_eco1/final.v, R18-3
sinr_top.spef              65874901   3c2a945b  build/sinr_top_eco1/final.spef, R18-3
sinr_top.lef               63621      d6fdda10  build/sinr_top_eco1/views/done, R18-3
sinr_top_SS.lib            1016181    5df1d727  build/sinr_top_eco1/views/done, R18-3
sinr_top_TT.lib            1025267    19e036b1  build/sinr_top_eco1/views/done, R18-3
sinr_top_FF.lib            1018868    d161eaa6  build/sinr_top_eco1/views/done, R18-3
sinr_top.func.sdc          187595     40de4b84  build/sinr_top_eco1/handoff/sinr_top.func.sdc, R18-3
sinr_top.scan_shift.sdc    182596     1574edd6  build/sinr_top_eco1/handoff/sinr_top.scan_shift.sdc, R18-3
sinr_tile.gds              20236476   2edcedeb  build/sinr_tile/final.gds, R16
sinr_tile.v                2466538    e90b0c92  build/sinr_tile/final.v, R16
sinr_tile.spef             10599798   070cc745  build/sinr_tile/final.spef, R16
sinr_tile.lef              56240      b4a8bc7c  build/sinr_tile/views/done, R16
sinr_tile_SS.lib           1072241    97c80264  build/sinr_tile/views/done, R16
sinr_tile_TT.lib           1040593    bb8a2b85  build/sinr_tile/views/done, R16
sinr_tile_FF.lib           1009347    e5a92f5c  build/sinr_tile/views/done, R16
=========================  =========  ========  ==============================================

The top's LEF is release 1.1's file byte for byte. The tile's files are
C6's.

Paths
~~~~~

The three worst setup paths at SS and hold paths at FF of the ECO top, from
C7's timing reports (``make path-excerpts``; the tile's and release 1.1's
top's equal C6's). The two worst setup paths are the ECO's lookup of each
event store entry's flag; the third is released, and lost 5.8 ps because
the decoder's beat count now also feeds the flags.

.. table:: sinr_top_eco1, setup at SS, mode func (run C7)

   ==========  ===============================================  =============================================  ============  =============  =====
   Slack (ps)  Startpoint                                       Endpoint                                       Arrival (ps)  Required (ps)  Depth
   ==========  ===============================================  =============================================  ============  =============  =====
   +40.0       ``u_post_processor.event_slot[0][0]$_DFFE_PP_``  ``u_post_processor.event_written[0]$_DFF_P_``  964.6         1004.6         7
   +54.8       ``u_post_processor.event_slot[1][1]$_DFFE_PP_``  ``u_post_processor.event_written[1]$_DFF_P_``  948.7         1003.5         7
   +59.0       ``u_packet_decoder.beat_count[0]$_SDFFE_PP0P_``  ``u_packet_decoder.high_half$_SDFF_PP0_``      926.9         985.8          12
   ==========  ===============================================  =============================================  ============  =============  =====

.. table:: sinr_top_eco1, hold at FF, mode func (run C7)

   ==========  ======================================  ===========================================  ============  =============  =====
   Slack (ps)  Startpoint                              Endpoint                                     Arrival (ps)  Required (ps)  Depth
   ==========  ======================================  ===========================================  ============  =============  =====
   +1.2        ``u_feeder7.channel_word[17]$_DFF_P_``  ``u_feeder7.channel_band_word[17]$_DFF_P_``  259.2         257.9          1
   +1.4        ``u_feeder7.channel_word[51]$_DFF_P_``  ``u_feeder7.channel_band_word[51]$_DFF_P_``  259.8         258.5          1
   +1.8        ``u_feeder7.channel_word[89]$_DFF_P_``  ``u_feeder7.channel_band_word[89]$_DFF_P_``  259.9         258.1          1
   ==========  ======================================  ===========================================  ============  =============  =====


C8: first build of release 1.3
------------------------------

``make signoff THREADS=10 SIGNOFF_ARGS=--record`` on commit 6821758, from
a fresh clone with an empty build folder and the locked limits and
testbench beside it, while a CI run of c9e32eb and later C9 shared the
machine. It rebuilds the tile (R16) and release 1.1's top (R17), applies
the revised ECO 1 to R17 (R19-5), signs off all three and runs the project's
own checks on both tops. Hand mutants of the changed lines, run while C8
went on, found two gaps in the ECO's cases (``eco1.rst``), so C9 repeated
the build with the better cases and is the release run.

======================  ====================================================
Item                    Result
======================  ====================================================
Wall time               1 h 54 min 28 s
Peak memory             15.7 GB in one process
Layouts                 tile R16 and top R17 byte for byte C7's; ECO top
                        R19-5, DEF and GDS (ff7b0965) equal to the working
                        build's and to the CI run's DEF
Tile                    ``SIGNOFF PASS sinr_tile: 28 passed; not applicable:
                        frozen, macros, antenna, levels, faults, record``
Release 1.1's top       ``SIGNOFF PASS sinr_top: 30 passed; not applicable:
                        frozen, antenna, faults, record``
ECO top                 ``SIGNOFF PASS sinr_top_eco1: 31 passed; not
                        applicable: antenna, faults, record``
Lock                    passed at all three
Own scripts             all passed on both tops, each failing case failed
                        as it must; the ECO's hold cells 1,958 kept and 4
                        added (open target)
======================  ====================================================
