ECO 1: channel flags on the released top
========================================

ECO 1 adds the channel flags of the interface document (section Channel
flags) to release 1.1's routed top R17 as an engineering change. A layer
whose user has no complete CHANNEL since reset reports -10 dB on every
subband instead of whatever its channel SRAM holds. The RTL, model and
testbench changes are patches in ``eco/`` applied to copies under
``build/eco1``; ``flow/sinr_top/eco1.tcl`` makes the change on R17's routed
database. The tile (R16) and its views are not touched.

Release 1.4 makes the same change again in metal only, on a top laid out
afresh with spare cells (layout R22 on R21, ``spares.rst``). What follows
records releases 1.3 and 1.2 as they were made. Review finding 32, which
stood open here, is accepted as part of ECO 1's rule.

Release 1.2 made the change first (layout R18-3). It did not sign off,
because its flag rule changed an outcome that release 1.1 had defined, and
it is superseded. Release 1.3 revises the rule and makes the change afresh
from R17 (layout R19-5). The release 1.2 record follows the revision.

Release 1.3: the revision
-------------------------

Rule
~~~~

Release 1.2 cleared a user's flag when the decoder took the first payload
beat of a CHANNEL, so a CHANNEL cut after a complete one left the flag
clear and the layer reported -10 dB. Release 1.1 had defined that case as
the mix of old and new words, and the locked run ``test=framing`` checks it
(user 11, cut after 22 beats). Release 1.3 clears the flags only by reset.
The 64th payload beat sets a flag, and a cut leaves it as it was. A layer
therefore reports -10 dB only when its user has no complete CHANNEL since
reset, and every stream with one gives release 1.1's results bit for bit.
The interface's subsection Outcomes changed from release 1.1 lists each
changed outcome. One of them was defined in release 1.1: the subbands that
a cut CHANNEL wrote whole when it was the first CHANNEL of its user since
reset. The change request asks for -10 dB there too, and keeping them would
take about 320 flops, so this stays open (review finding 32).

The RTL patch drops the clear in CHANNEL_LOW. The patched model keeps the
flag on a cut and gives every released vector file unchanged, and its
pytest checks that every layer with a set flag in the ECO cases gives the
value of a model that ignores the flags (release 1.1's rule). With the
model run under release 1.2's rule, 7 of the 44 tests fail. The locked
bench passes on the patched RTL with all its runs (S16), so the
configuration without ``test=framing`` and the pending rows are gone.

``test=reset_at_channel_end``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.2 the reset always reached the decoder before it took the
64th beat of the last CHANNEL 9, and the run alone did not catch a flag that
survives reset. The first stream now holds only a cut CHANNEL 9 before the
last one, and the bench resets in the cycles that accept payload beats 61
to 64 and then 1 to 8 cycles after the 64th. A probe of the decoder's flags
in the cycle that the reset reaches it (bound into a two-state simulation
of the patched RTL, not part of the project's checks) read user 9's flag
set from the reset 2 cycles after the 64th beat on::

   reset 1 cycles after the cycle that accepts payload beat 64 of the last CHANNEL
   PROBE reset reaches the decoder with flags 0010000000000000
   reset 2 cycles after the cycle that accepts payload beat 64 of the last CHANNEL
   PROBE reset reaches the decoder with flags 0010001000000000

``make eco1-flag-reset-bad`` copies the patched RTL, removes the flags'
reset (they start at zero instead, so that the fault is not hidden behind
unknown values) and runs ``test=reset_at_channel_end`` in the four-state
simulator. It fails with 352 errors, the first on the replayed first
stream, whose group reads user 9 computed where -10 dB is expected::

   BENCH FAIL cycle 2402: reset_at_channel_end_s0 result beat 0 (line 0): expected 000000090000f600 last 0, got 0000000900000f61 last 0
   BENCH FAIL 352 errors

The same fault in release 1.2's RTL passes release 1.2's
``test=reset_at_channel_end`` and fails ``test=unwritten_user``,
``test=reset_in_channel`` and ``test=back_to_back`` (two-state runs of the
old patches, not part of the project's checks). CI runs the fault check.

Mutants of the changed lines
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's mutant draw covers the whole design and does not aim at the
changed logic, so 20 mutants of the changed lines were made by hand, each on
a copy of the patched RTL, and run through ``test=framing`` and the eight
ECO runs in a two-state simulation (not part of the project's checks). The
first round left two gaps that are now closed: a flag set on the 63rd beat
and an event that reads the other entry's slot passed every run. The case
``cut_channel`` now cuts a first CHANNEL 11 after 63 beats, and puts the
first layer of a group behind the last layer of a group whose freed slot
keeps a copy with the flag clear. Both mutants fail it. Of the 20, 15 fail
at least one run and 5 pass all nine:

- the flag set in CHANNEL_LOW instead of CHANNEL_HIGH of the 64th beat: no
  header can be taken between the two halves, and a reset in between
  clears the flag anyway;
- set ahead of reset in the flag's update: a reset lasts at least 16
  cycles, and the decoder's state leaves CHANNEL_HIGH in its first;
- the flag taken one stage late (``pointer_s22``): events are at least 16
  cycles apart;
- every entry reading slot 0's copy, and the lookup reading the live flags
  instead of any copy: a copy differs from the live flags only after a
  complete CHANNEL, which starts after the group's last read and takes at
  least 128 cycles, while the post-processor, whose result FIFO space is
  reserved before a layer starts, looks up the group's last layer a fixed
  number of cycles after that read. A group accepted after such a CHANNEL
  finds every earlier group's slot freed and takes slot 0. This is
  reasoning, not a proof, and the pipeline latency was not measured.

Layout
~~~~~~

The trace of R18-3 (``scripts/route_changes.py``, which compares the
wiring of every net of two DEFs and gives each changed net a likely cause)
found why release 1.2 rerouted 540 nets. Sign-off counts the 258 new nets
too, so 282 released nets changed: 81 whose pins the ECO changed, 111 with
a wire under a new cell, 30 beside a new cell, 56 beside a changed net and
4 others. 94 of the 111 sat under the 48 slot copies, which went four at a
time next to their scan neighbours in one dense band. The scan flop has pins
and blockages on M2, and the router moved the released M2 wires off 51 of
the 57 new flops placed under them, but off only 12 of 89 gates.

The ``rst_n`` port lost 21.3 ps of setup in R18-3 to one hold cell. Four
flags had joined the clock leaf of the reset's pin register, whose hold at
FF was +5.2 ps. Its capture clock came 0.9 ps later, the routed repair found
the pin register under its 4.3 ps margin and put ``hold20483`` (BUFx2) in
front of it::

   R17    rst_n -> hold19234 -> u_reset_pipeline.pin_rst_n/D                 +166.60 ps
   R18-3  rst_n -> hold19234 -> hold20483 -> u_reset_pipeline.pin_rst_n/D    +145.28 ps
   R19-5  rst_n -> hold19234 -> u_reset_pipeline.pin_rst_n/D                 +166.75 ps

The revised script (R19-5) keeps the same rules and adds three:

- New flops go to a site clear of released signal wiring on M1, V1 and M2.
  Among the 60 nearest scan flops on the right clock, the one with such a
  site within 8 um wins. 59 of the 67 flops found one, and the other 8 took
  the nearest free site. Gates take the nearest free site (with the rule
  for gates as well, R19-2 moved them far from their logic and rerouted
  more nets).
- A clock leaf takes new flops only if every sink on it holds by 8 ps or
  more at FF, read from R17's parasitics. The 67 flops went onto 36 leaves
  (18 in R18-3).
- The decoder's state, beat count and user registers and the decoder's
  reset leaf are read through inverters placed at the registers, so each
  released output gains one short load. In R19-3 the beat count's released
  path to ``high_half`` had fallen from +64.8 to +64.2 ps.

The flag logic is simpler too: one OA21 a flag in place of an AND5, an
OAI21 and a NOR2. The script added 222 cells (67 scan flops, 155 gates) and
the routed repair 14 (4 hold cells, 10 buffers). A routed repair at a 75 ps
setup margin (R19-4) added 112 buffers and rerouted 616 nets, so the margin
is 60 ps, which the router's extraction reads about 7 ps below sign-off.

==============================  ======  =====  =====  =====  =====
Layout                          R18-3   R19-1  R19-3  R19-4  R19-5
==============================  ======  =====  =====  =====  =====
Cells added                     258     225    226    344    236
Nets rerouted (sign-off)        540     514    430    616    440
Released nets changed           282     289    204    272    204
Of them under a new cell        111     n/a    32     40     34
Setup at SS (ps)                +40.0   +43.9  +56.8  +79.2  +68.3
Hold at FF (ps)                 +1.2    +1.2   +1.2   +1.2   +1.2
==============================  ======  =====  =====  =====  =====

The release run showed that R19-5 gives away up to 0.9 ps of release 1.1's
margin on four checks that still pass: ``result_tready`` hold at FF +5.5 ps
(release 1.1 +6.3), ``rst_n`` hold +5.1 (+5.2), ``ingest_tready`` setup
+180.7 (+180.9) and scan-in setup in shift +8.704 ns (+8.705). The ports
are timed against the mean clock arrival, and the result port's
``main_valid`` sits on ``clknet_leaf_203_clk`` under ``clkbuf_7_0__f_clk``,
whose four other leaves took 17 new flops. That buffer's subtree came out
about 1 ps later::

   R17    ... clkbuf_7_0__f_clk/Y 199.45  clkbuf_leaf_203_clk/Y 236.76  main_valid/CLK 238.22   hold +6.35
   R19-5  ... clkbuf_7_0__f_clk/Y 200.08  clkbuf_leaf_203_clk/Y 237.73  main_valid/CLK 239.19   hold +5.47

The script's leaf filter reads only the sinks of the leaf itself. R19-6,
run after the release run began and not released, applied the filter over
every leaf under the same buffer: ``result_tready`` hold came back to
+13.0 ps, but the flops went farther from their logic, the routed repair
added 91 cells (313 in all) and 591 nets were rerouted. The item stands in
``signoff/open_targets``.

Figures of R19-1 to R19-5 come from sign-off's frozen, parasitics and
slack checks in the working build (S17), the classes from
``make eco1-route-changes``. Of R19-5's 204 changed released nets, 105 had
pins the ECO changed (more than R18-3's 81, because the flops now spread
over 36 leaves and more scan hops), 34 lay under a new cell, 11 beside one,
33 beside a changed net and 21 elsewhere.

Release 1.2 (superseded)
-------------------------

Change
~~~~~~

=============================  =====  =========================================
Logic                          Flops  Cells the script adds
=============================  =====  =========================================
Flags beside the decoder       16     state and beat decode, user literals,
                                      per flag two AND5, OAI21, NOR2, INV
Copy in each descriptor slot   48     none (D from the flags' inverters)
Flag of each event entry       2      per entry a slot select (3 OR2,
                                      16 OA222) and a 16-to-1 user select
Flag of the value in stage 22  1      AOI22 on ``pointer_s21``, NOR2 into the
                                      zero-signal register's two loads
=============================  =====  =========================================

The script added 248 cells (67 scan flops, 181 gates) and the routed repair
10 more (7 hold cells and 3 slew buffers): 258 cells, fillers aside. The new
cells took the place of fillers (194,047 filler and decap cells before,
193,786 after). No released cell was moved, sized or removed, and the
released top's 1,958 hold cells are all still there. Released nets that
changed: the loads of the decoder's ``state``, ``user`` and ``beat_count``
registers, of its reset leaf, of the event store's ``event_slot`` and
``event_user`` registers, of ``pointer_s21``, of the slot clocks and of the
ungated clock leaves that the new flops join, the scan hops that new flops
were put into, and the zero-signal register's output, whose two logic loads
moved to the new NOR2. Sign-off counts the nets rerouted (below).

Each new flop follows the nearest released scan flop on its clock (the
ungated clock, or its slot's gate) in that flop's chain, and takes that
flop's clock leaf, with at most four new flops on one leaf. The 67 flops went
into 18 places of four chains: chain 8 now holds 2,191 flops (and no longer
inverts), chain 11 2,192, chain 12 2,202 and chain 13 2,242. The other
chains are unchanged (2,190, chain 6 2,181). The scan-shift simulation
through every chain of R18-3 passes (``make eco1-checks``).

Runs
~~~~

R18-1 read the flag at the output stage: the slot select, the user select
and the existing clamp in one cycle. The routed top missed setup at SS by
212.8 ps::

   Startpoint: u_post_processor.event_slot[0][1]$_DFFE_PP_
   Endpoint: u_post_processor.sinr_q[2]$_DFF_P_
     153.45  538.46 v .../QN (SDFHx1_ASAP7_75t_L)
     100.07  638.52 v eco1_event_slot_n_1/Y (AO22x1_ASAP7_75t_L)
     ...     941.03 v eco1_report_n/Y (NOR2x1_ASAP7_75t_L)
                               -212.80   slack (VIOLATED)

The RTL patch was changed so that each event store entry registers its own
flag in every cycle and stage 21 selects it into ``written_s22``, which
leaves the output stage one NOR2 (``doc/specification.rst``, section
Engineering change 1, gives why the registered flag is always the right
one). R18-2, with the released top's routed repair margins (5 ps setup,
4.3 ps hold), closed at +19.1 ps setup on the new lookup paths by the
router's extraction. R18 repaired with a setup margin of 45 ps, so that the
new paths stay clear of the released top's own worst ones, since the script
may not size released cells. Its whole sign-off (S14) passed every check
but those that the framing run stops (below) and two that a working build
leaves (``levels``, which wants the tile's own run beside it, and
``record``, which wants a first row), with setup +47.1 ps on the new path.
But the next paths were released ones that had lost 11 ps::

   +47.1  u_post_processor.event_slot[0][0]         u_post_processor.event_written[0]
   +53.3  u_descriptor_table.g_slot[2].slot_group[0]  u_descriptor_table.g_slot[1].u_slot_gate.u_cell
   +54.2  u_descriptor_table.g_slot[2].slot_group[0]  u_descriptor_table.g_slot[2].u_slot_gate.u_cell

All 16 copies of a slot had been hung on the clock leaf of that slot's
``slot_group[0]``, whose delay grew and made the slot registers launch
later. R18-3 puts at most four new flops on a leaf and the inverters that
carry the event store's bits at their registers. At sign-off (S15) the
released paths' worst setup is +59.0 ps (the decoder's beat count, which now
also feeds the flags), and the new lookup path is the worst at +40.0 ps.
The router's extraction had put that path at +50.6 ps.

Each ECO run takes about two minutes on the released database.

Timing and figures
~~~~~~~~~~~~~~~~~~

Sign-off of R18-3 in the release run C7 (``clean_build.rst``) beside
release 1.1's top R17 in the same run; setup with 5% OCV and 20 ps of
uncertainty, hold with 8 ps.

==============================================  ==============  ==============
Figure                                          R17 (1.1)       R18-3 (1.2)
==============================================  ==============  ==============
Setup at SS (ps), worst                         +64.8           +40.0 (new)
Setup at SS (ps), worst released path           +64.8           +59.0
Hold at FF / SS (ps)                            +0.85 / +18.3   +1.2 / +18.7
Scan shift setup at SS (ns)                     +8.70           +8.71
Mean clock insertion at SS, TT, FF (ps)         364.0 / 277.1   364.2 / 277.2
                                                / 229.7         / 229.7
Skew, port skew, clock slew (ps)                41.9, 21.6,     41.9, 21.7,
                                                33.4            34.2
Port margins at SS / FF (ps): ingest inputs     +107.9 / +5.2   +107.9 / +5.2
``ingest_tready``                               +180.9 / +34.7  +178.0 / +36.0
result outputs                                  +141.4 / +17.8  +141.4 / +17.8
``result_tready``                               +97.8 / +6.3    +97.8 / +12.8
``rst_n``                                       +166.6 / +5.2   +145.3 / +14.6
Power at TT (mW)                                302.77          302.84
Static drop VDD / VSS                           2.00% / 2.23%   2.00% / 2.23%
Registers, placed cells                         21,351, 53,878  21,418, 54,136
Cell area (um2)                                 10,629.0        10,674.5
Hold cells                                      1,958           1,958 + 7
SLVT share of the top's cells                   4.79%           4.80%
Clock gating, registers behind a gate           83.8%           83.7%
==============================================  ==============  ==============

The frozen check kept ports, pins, pin order, outline and placement, and
counted 258 cells added, none removed, moved or resized, and 540 nets
rerouted: more than the ECO edited, because the router also moved released
wires out of the new cells' way. That, rather than any edit, is the likely
cause of the ``rst_n`` port's lower setup margin; no released path was
checked one by one for it. The mean insertion stays within 2 ps of
release 1.1's, as the release asked. The equivalence proof of the ECO
netlist against the patched RTL passes (74 s), as do sign-off's equiv and
rtl checks against the patched RTL's synthesis; the scan-shift simulation
through every chain, the four-state reset runs of the patched RTL and of the
ECO netlist, flat timing and the accumulator-loop report (+72.2 to +78.3 ps,
unchanged) pass on R18-3.

What failed or was not checked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The locked testbench's run ``test=framing`` fails on the ECO's RTL, its
  synthesized netlist and the ECO netlist, with 12 beats of user 11 that
  read 0xF600 (-10 dB) where the vectors expect release 1.1's value
  (first: expected 0000000b0000fe34, got 0000000b0000f600). The case cuts
  user 11's CHANNEL after 22 payload beats, after a complete one, and then
  names user 11. Release 1.1 defined that outcome as the mix of old and new
  words, so the change request, which asks for a cut CHANNEL to clear the
  flag, changes a defined outcome and not only undefined ones. Neither the
  bench nor the change was altered. Sign-off's coverage and mutant checks
  need every run to pass, so they could not measure the ECO; they stand
  with the failing runs in ``signoff/pending``, and
  ``signoff/sinr_top_eco1_without_framing.toml`` measures them on every
  other run.
- Sign-off's mutant draw is over the whole design, so it does not aim at
  the changed logic. The changed lines were mutated by hand instead (19
  mutants, each applied to a copy of the patched RTL): 17 fail at least one
  of the eight new runs, and 2 cannot change any result (a flag cleared one
  cycle late, because events are at least 16 cycles apart and a reset
  lasts at least 16 cycles). Those runs are not part of the project's
  checks.
- The new runs also fail on the unpatched RTL (all eight), which shows that
  they see the change.
- ``test=reset_at_channel_end`` never has the decoder take the 64th beat
  before the reset arrives, so on its own it does not catch flags that
  survive a reset; four other runs do.
