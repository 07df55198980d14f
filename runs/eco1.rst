ECO 1: channel flags on the released top
========================================

Release 1.2 adds the channel flags of the interface document (section
Channel flags) to release 1.1's routed top R17 as an engineering change.
A layer whose user has no complete CHANNEL since reset now reports -10 dB
on every subband instead of whatever its channel SRAM holds. The RTL,
model and testbench changes are patches in ``eco/`` applied to copies under
``build/eco1``; ``flow/sinr_top/eco1.tcl`` makes the change on R17's routed
database. The result is layout R18-3, the top that release 1.2 hands off.
The tile (R16) and its views are not touched.

Change
------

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
----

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
------------------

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
------------------------------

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
