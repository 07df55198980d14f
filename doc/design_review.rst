Design review
=============

Before any design work, the plan was reviewed against the requirements by
reviewers who had no part in it. They worked concrete cases through the plan
and recomputed its budgets by hand from the plan and the ASAP7 macro and cell
views. Nothing was simulated or laid out for the review. Each finding below
changed the plan, and the specification describes the design after these
fixes. Later changes to the architecture get the same review, and their cases
are added at the end of the table.

Findings 16 to 23 come from a review of the changed clock and hold plan of
release 1.1 (hold margins from measured drift, no padding of endpoints that
meet the margin, SRAM leads at both corners). That review ran as a helper
session of the design project that had taken no part in the plan. It was
given the requirements, the specification's clocking and sizes sections and
the new plan with its measurements, and worked a register pair across two clock
gates, an SRAM input and its read path, a tile input and output, a scan hop
in shift mode, and the margins on a new placement, at FF and SS, by hand.

Findings 24 to 31 come from a review of the channel flags of release 1.2,
made on the documents alone while the RTL patch was being written; none of
its findings needed a change of that RTL. It ran as a separate helper
session with the requirements, the specification's ordering, reset and post-processor
sections, the interface and the change request, and no RTL or testbench.
It worked a GROUP taken in the cycle after a CHANNEL's last beat, a cut
CHANNEL then a GROUP, a reset inside a CHANNEL, two groups in flight on one
user, scan shift then reset, a CHANNEL with extra beats, one user on two
layers and a bank with fewer precoders than the group names. The new cases
of the ECO bench (``test=NAME`` below) run in the ECO's sign-off as an extra
bench.

Release 1.3 revised the flag rule so that a cut CHANNEL leaves the flag as
it was, and only reset clears it. Findings 24 to 31 were judged again
against that rule:

.. list-table::
   :header-rows: 1
   :widths: 6 14 80

   * - No.
     - Now
     - Why
   * - 24
     - Changed
     - The cut no longer clears a flag, so a GROUP can no longer copy a flag
       cleared by a CHANNEL behind it. The other half still holds: a GROUP
       right behind a complete CHANNEL must copy the flag that the CHANNEL
       set, so the flag events stay tied to the decoder. The RTL no longer
       clears in CHANNEL_LOW.
   * - 25
     - Stays
     - The set still happens in the cycle the decoder takes the 64th beat.
   * - 26
     - Stays
     - A clear flag still reports -10 dB on a short bank. ``test=short_bank``
       now takes its clear flag from a cut CHANNEL 12 that is the first
       since reset, since a cut after a complete one no longer clears it.
   * - 27
     - Stays
     - The source rule after a reset does not depend on the flags.
       ``test=reset_at_channel_end`` now also resets after the decoder has
       taken the 64th beat.
   * - 28
     - Changed
     - The ECO is made afresh from release 1.1's top, so the chain lengths
       are those of the new layout, given in the interface and the
       integration notes.
   * - 29
     - Stays
     - Both ordering rules are still needed for the copy to be exact.
   * - 30
     - Stays
     - Unrelated to the cut rule.
   * - 31
     - Closed
     - Wording fixed in release 1.2. The rule is still stated once.

Findings 32 to 42 come from a fresh review of the revised rule, made as a
separate helper session on the documents alone (the requirements, the
interface, the specification's post-processor, ordering, reset, RTL freeze
and engineering change sections, and release 1.1's interface), with no RTL,
testbench or model. It worked a cut CHANNEL as the first since reset, a cut
after a complete one, a reset inside a cut and just after the 64th beat, a
GROUP right behind the 64th beat, and two groups in flight on either side of
a complete and of a cut CHANNEL.

Findings 43 to 57 come from a review of the spare cells of release 1.4 and
of ECO 1 made again in metal only, by a separate helper session that read
the specification's sections Spare cells and Engineering change 1, the
spare and ECO scripts, the sign-off configuration of the ECO and the routed
results of the first trial layouts, and ran nothing. It worked spare flop
clocks and scan, ties and their fan-out, hold repair without new cells,
fill around changed wiring, equivalence with spares present, and a patch
cone larger than the pool within reach. The first trials it read were
R21-1 and R22-1 in the run records. Each finding changed the scripts or the
plan, or is listed as open below.

Findings 58 to 66 come from a review of the power plan of release 1.5
(the specification's section Power) before its RTL was written, by a
separate helper session that read the requirements, that section with the
sections on memories, units, scan and clock gating and the clock tree, the
RTL of release 1.4 that the plan changes, the clock plan script and the
macros' Liberty views, and ran nothing. It worked the gate's enable timing
at SS and FF, the gated branches against their registers, the read data
while a clock is stopped, scan shift, a bank switch at a group boundary, a
NORM product, a stall while result credits are short, a reset in mid-group,
K = 2 and writes to either bank. The last six cases showed no fault.

Make targets named ``eco1-*`` and ``equiv-sinr_top_eco1`` below belong to
releases 1.2 to 1.4. They were retired with the metal-only ECO in release
1.5, whose mainline carries the channel flags, and they run from those
releases' commits. Release 1.4's ECO scripts and patches stay in ``eco/``,
outside the build and CI.

The last column names the testbench run (``test=NAME``) or the record in
``runs/`` that covers the finding. Whether that run passes is recorded in the
run records and the sign-off report, not here.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 30 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A CONFIG packet that arrives while a group is computing changes that
       group's results. Sent between P(g+1) and G(g+1) to raise an offset by
       3 dB, it shifts 72 of group g's 128 values by 0x0300.
     - High
     - The user, CQI and offset of each layer travel in the GROUP packet and
       are held as a descriptor for each of up to three groups in flight,
       tagged through the tiles. CONFIG now only holds the CQI table, and it
       waits until no group is in flight.
     - ``test=order_config``, with no gap and with a 1,300-cycle gap before
       CONFIG. ``test=random``, where the offsets change every group.
   * - 2
     - A CHANNEL packet for a user of a queued group lands between that
       group's reads. Tiles 0 to 3 see the new vector, tiles 5 to 7 the old
       one, and tile 4 loses a read or a write on the single port.
     - High
     - All ordering rules count accepted groups (queued, computing,
       draining). CHANNEL waits until every earlier accepted group has issued
       its last read, and later groups start only after its writes.
     - ``test=order_channel``, with the CHANNEL header 0, 300, 600, 900,
       1,100 and 1,200 cycles after G(g) is accepted, and the bench assertion
       that no channel SRAM sees a read and a write in one cycle.
       ``test=workload`` and ``test=channel_update`` measure groups between
       updates and the cost of an update.
   * - 3
     - With the SRAM clock balanced against the registers around it, the
       macros' 50 ps input hold (55 ps derated) is missed by 25 to 33 ps at
       FF on all 5,328 SRAM inputs. Repair would need several thousand delay
       cells in the narrow strips at the pin edges.
     - High
     - The SRAM clock pins get their own branch of the clock tree, about
       60 ps ahead of the registers around them. Hold then has about 30 ps of
       margin and the read path gains the same 60 ps.
     - Record in ``runs/``: min-delay report to every SRAM input at FF after
       the top's clock tree and before hold repair, and the number of hold
       buffers that repair inserts.
   * - 4
     - With the IR budget split as 1% in the tile and 2% in the top, the
       top's grid over a tile array drawing about 2.8 W/mm2 drops about 2.3%.
     - High
     - The split is 0.5% in the tile and 2.5% in the top (3% in all). The
       top is fed through pad-shaped sources at a pitch of 50 um or less per
       rail, with wide M8 and M9 straps and via stacks at most 10 um apart on
       the tile straps.
     - Record in ``runs/``: an early IR run of the top grid at 20 mW a tile
       and 1.2 mW an SRAM, then the sign-off power and IR checks of the top.
   * - 5
     - A stock clock tree clocks a hardened tile's registers about 85 ps after
       the top's, so the 8 x 270 paths from feeder registers into the tiles
       fail hold at FF by about 60 ps. The tile's timing views also count the
       clock port's driving cell, which is about 23 ps optimistic on hold.
     - Medium-high
     - Each tile's clock pin is driven early by the tile's insertion delay at
       each corner. The tile keeps 5 ps hold margin on its inputs, and its
       views are written one corner at a time without a driving cell on
       ``clk``. Flat timing checks every path across a tile's pins.
     - Record in ``runs/``: flat timing at FF with each instance's
       parasitics on the min paths through ``u_tile*/op_*``, compared with the
       top's own report on the same endpoints.
   * - 6
     - At K = 4, a first chunk of four elements -1-1j against -1-1j sums to
       exactly +8.0, which is 2^27 and does not fit the 28-bit accumulator.
       Loading it unsaturated stores -2^27, and the norm comes out 6 dB low.
     - Medium
     - The first chunk is saturated like the others. The accumulator
       takes the saturated sum of the chunk and zero (first chunk) or its old
       value, and the hold multiplexer comes after the saturation.
     - Tile bench ``test=saturation``: a first chunk of exactly +8.0 ends at
       2^27-1, and +8.0 followed by -1.0 ends at 2^27-1-2^24 (a wrapped first
       chunk would end on the negative rail instead). The model's pytest
       checks both values.
   * - 7
     - K changes the bit-exact result once the accumulator saturates (h of
       -1-1j, w of -1-1j on elements 0 to 5 and nearly +1+1j on 6 and 7 give
       a power of 32767^2, about 2^30, at K = 4 and 2^28 at K = 2), but the plan fixed K only
       after the test vectors would exist.
     - Medium
     - K is the single parameter ``LANES`` in ``sinr_pkg``, read by the
       model, the RTL and the vector generator, and the vectors are a make
       target. K = 3 is rejected at elaboration because its chunks would
       straddle SRAM words.
     - The model's pytest shows different results for that vector at K = 4
       and K = 2. The bench fails when the K of its vectors differs from the
       RTL's.
   * - 8
     - The feeder's register copy of a layer's channel vector is overwritten
       under a stall (10 cycles from cycle 66 mix two users in one norm
       product), and its 8,192 registers take the top to about 21,000
       registers.
     - Medium
     - The feeder keeps no copy and reads the channel SRAM each cycle.
       Stalls are decided only where reads are issued, from result-FIFO
       credits, and everything after the reads carries bubbles with
       ``op_valid`` low instead of holding.
     - ``test=stalls``: ``result_tready`` held low for 10 to 20 cycles from
       each cycle of a norm product. The register count of the first top
       synthesis, recorded in ``runs/``.
   * - 9
     - With a pin register in front of a two-entry skid buffer, a beat is
       lost when the decoder stops. ``ingest_tready`` is registered, so a
       second beat is still accepted and then overwritten in the pin register.
     - Medium
     - ``ingest_port`` allows for two beats in flight and holds two spare
       entries.
     - ``test=stalls``: ``ingest_tvalid`` held high through a precoder-bank
       wait and a whole CHANNEL packet. Beats accepted equal words written,
       and the results equal the model's.
   * - 10
     - The kit's simulation model of fakeram_256x128 ORs each write into the
       old word, so an element rewritten from 0xC000 to 0x2000 reads 0xE000
       in RTL simulation but not in gate simulation.
     - Medium-low
     - The project has its own models of both macros, which overwrite the
       word, and names them as the macros' models.
     - ``test=rewrite`` on the RTL and on the netlist.
   * - 11
     - If the top's layout waits for a routed tile, CI takes about
       75 minutes before the bench and mutants run.
     - Medium
     - The tile's LEF and Liberty views are committed and held to fresh
       builds by the sign-off ``[[rebuilt]]`` check, and CI lays out the top
       against them beside the tile, with the cores split between the two.
     - Record in ``runs/``: CI time by stage at the first full-size landing.
   * - 12
     - Second review. Only this block is reset while the source holds beat
       200 of a 512-beat PRECODER payload. After the reset the decoder parses
       that payload beat as a header.
     - High
     - After each reset the decoder discards beats up to and including the
       first one with ``tlast``. A source that was cut mid-packet finishes
       its packet, and a source that starts afresh sends a NOP first.
     - ``test=reset``, with both source behaviours.
   * - 13
     - Closure reading of the repository. Sign-off took the tile's power
       from its first bench run, which idles between chunks, and gave
       3.10 mW. That figure set the tile's IR drop and was counted for every
       tile at the top.
     - High
     - A tile run at the full issue rate (groups of eight layers back to
       back, full-scale random operands, every product kind, no idle cycle)
       is the tile's power run. It gives 16.4 mW, and the tile's drop
       (0.73% on VSS) then passed its 0.5% share, so the tile's M5 straps
       went from a 5.4 um to a 2.7 um pitch.
     - Tile ``test=workload``. Power and IR of both levels in the record
       "Clean-build sign-off" in ``runs/``.
   * - 14
     - Closure reading. The post-processor starts an event on any tile's
       valid bit and keeps tile 0's tag, and nothing checked that the tiles
       deliver in lockstep.
     - Medium
     - ``result_collector`` asserts that the eight valid bits agree in
       every cycle and the eight tags in every cycle with a result. The rule
       is in the specification.
     - Every top testbench run. Both assertions fired on altered copies of
       the top (specification, RTL freeze).
   * - 15
     - Closure reading. The specification's sizes still gave the plan's
       estimates (37,000 cells a tile, a few hundred hold buffers, 20 mW a
       tile), and the run records showed no timing paths.
     - Low
     - Measured figures replace the estimates, each naming its run, and the
       sign-off records carry the three worst setup and hold paths of each
       level.
     - Specification, section "Sizes and margins". The record "Clean-build
       sign-off" in ``runs/``.
   * - 16
     - Clock plan of release 1.1. The tile's hold margin (2.8 ps) is its
       least observed drift, and the tile has no repair on routed wires, so
       an endpoint left at the margin by a new placement reaches sign-off
       short, and a miss means new tile views for all eight instances.
     - High
     - Not changed in release 1.1. The tile's sign-off hold at FF is checked
       in every clean build, and the drift table of the tile is renewed
       with each layout (R16 read a least drift of 3.3 ps at global route).
     - Run R16 and the release 1.1 sign-offs C4 and C6 of the tile (hold
       +2.4 ps at FF).
   * - 17
     - The top's 3.1 ps margin leaves its last cover to the routed repair,
       whose 2 ps margin rests on the router's extraction. The gap between
       that extraction and sign-off's was never measured, so a hop at the
       margin can end 0.6 ps short.
     - Medium
     - The routed repair stays the last step. The gap was measured on R17:
       up to 4.3 ps on register endpoints within 6 ps of failing, and two
       endpoints missed by 1.4 ps at sign-off with the 2 ps margin. The
       routed margin is now 4.3 ps. The release sign-off reads the top's
       hold at FF directly.
     - Runs R15 (hold +0.26 ps at FF), R17 and S13 (hold +0.85 ps at FF),
       and the release 1.1 sign-off C6.
   * - 18
     - SRAM tap choice weighs the SS and FF lead errors alike and ignores
       the shared clock path. A tap with 90 ps at SS and 49 ps at FF beats
       one with 110 and 60, and with a launching register 20 ps early the
       SRAM inputs miss hold by up to 22 ps at FF.
     - Medium
     - Not changed. The leads as built are printed by the clock plan (R15:
       24 to 112 ps at SS, 10 to 68 ps at FF; R17: -6.3 to 121.4 ps at SS,
       -13.4 to 80.5 ps at FF), and hold repair mends the inputs that miss.
     - Clock-tree logs of R15 and R17, and the SRAM input hold line before
       repair.
   * - 19
     - The SRAM branch delay is measured from the branch buffer's input, so
       the stub from the tap to the buffer (up to 100 um, about 18 ps) does
       not enter the choice.
     - Medium
     - Not changed. The built leads are reported, as for finding 18.
     - Clock-tree log of R15.
   * - 20
     - Tiles are balanced by the builder at SS only. At FF the tile leads
       its feeders by 158 r - 96 ps (r the FF to SS delay ratio of the top
       tree), so tile outputs miss hold at FF before repair and take hold
       cells.
     - Low
     - Measured: 217 endpoints from macros below the margin after the tree
       in R15, 590 hold cells on such paths at sign-off. Branches that meet
       the tile's insertion at both corners were built in trial C2 (leads of
       69 to 105 ps at FF), which was not kept.
     - Hold tables of R15 in ``runs/``.
   * - 21
     - The SRAM derate is on cell delay only, so the macros' 50 ps setup
       and hold checks are timed underated.
     - Low
     - Not changed in release 1.1. Listed as a weakness.
     - A min-delay report to one SRAM input at FF.
   * - 22
     - The specification's SRAM write budget uses the FF lead, while setup
       is checked at SS, where the lead is aimed at 90 ps.
     - Low
     - The clocking section gives both leads.
     - Specification, section "Clock tree".
   * - 23
     - The hold drift was measured at FF only, while hold is also signed
       off at SS with the same margin.
     - Low
     - Not measured in release 1.1. Hold at SS is read by sign-off in every
       clean build.
     - Release 1.1 sign-offs C4 (hold +14.5 ps at SS in R15) and C6
       (+18.3 ps at SS in R17).
   * - 24
     - "Accepted" meant both the port's handshake and the decoder taking a
       packet. Read as the handshake, a GROUP waiting for a free slot would
       copy a flag that the CHANNEL behind it had already cleared, and a
       GROUP right behind a complete CHANNEL could copy a flag not yet set.
     - High
     - The interface ties every flag event and the copy to the decoder, in
       stream order, and says that beats waiting in the port have no effect.
       The RTL clears the flag in CHANNEL_LOW and copies it when the GROUP
       takes its slot.
     - ``test=back_to_back`` (both cases) and ``test=same_user_in_flight``.
   * - 25
     - The time at which the 64th beat sets the flag was open. Set when the
       word reaches the SRAM, a GROUP taken one or two cycles later would
       report -10 dB for a complete vector.
     - Medium
     - The flag is set in the cycle the decoder takes the 64th beat, and a
       GROUP is taken at the earliest in the next cycle.
     - ``test=back_to_back``.
   * - 26
     - A GROUP whose bank holds fewer precoders than it names was called
       "not changed by the flags", while the flag rule gives -10 dB. Every
       layer's leakage uses the missing precoders, so all layers are
       undefined then, not only the extra ones.
     - High
     - Both tables say that a layer with a clear flag reports -10 dB in
       every case, and that the other layers are undefined only when the
       missing precoder words were never written.
     - ``test=short_bank``.
   * - 27
     - A reset reaching the port after a CHANNEL's last beats were accepted
       leaves a source that believes its packet complete. A GROUP sent next
       without a NOP is discarded as the resynchronizing packet. The gap is
       older than the change.
     - Medium
     - The interface's Reset section states the source rule for every
       reset: a source in the middle of a packet when ``ingest_tready``
       rises finishes it, every other source sends a NOP first.
     - ``test=reset_at_channel_end`` and ``test=reset_in_channel``.
   * - 28
     - The new flops change the scan chains' lengths and parities that the
       interface and the integration notes give.
     - Medium
     - The documents give the ECO top's chains (R18-3): chains 8, 11, 12
       and 13 hold 2,191, 2,192, 2,202 and 2,242 flops, and chain 8 no
       longer inverts.
     - ``make eco1-checks`` (scan shift through every chain of R18-3).
   * - 29
     - The explanation cited only the rule that a CHANNEL waits for every
       group's last read. The rule that a group starts after all earlier
       writes are issued is needed too.
     - Low
     - Both rules are cited.
     - ``test=complete_after_cut`` and ``test=back_to_back``.
   * - 30
     - The 16-cycle minimum reset did not say that the cycles count with
       ``scan_en`` low, so a reset held through shift and released just
       after it could be too short.
     - Low
     - The interface and the integration notes say so.
     - The four-state reset run of the ECO top (``make eco1-checks``).
   * - 31
     - Wording: "two register sets" where there are three, no field row for
       the flag copy, the -10 dB rule stated in four places, a column named
       "Stream since reset" over rows with a reset.
     - Low
     - Fixed. The rule is stated once, in section Channel flags.
     - None needed.
   * - 32
     - After reset the first CHANNEL u is cut after 37 payload beats, then a
       GROUP names u. Release 1.1 defined subbands 0 to 8, which the cut
       wrote whole. The revised rule reports -10 dB on all 16, so it still
       changes one outcome that release 1.1 defined.
     - High
     - Closed, with no change to the design. The change is accepted as part
       of ECO 1's rule, whose purpose is that a layer without a complete
       channel vector since reset reports -10 dB, the minimum. Keeping the
       whole subbands would also take about 320 flops, beyond the change's
       budget of 500 cells. The interface lists it as the one defined
       outcome that changes. No locked vector holds such a stream, and the
       patched model gives every released vector file unchanged.
       ``test=unwritten_user`` stays as the check of this outcome.
     - ``test=unwritten_user`` (a cut CHANNEL 5 of 30 beats as the first
       since reset), ``test=cut_channel`` (user 10 cut after 45 beats),
       the model's ``test_cut_channel_then_group`` and
       ``test_cases_match_generator``.
   * - 33
     - The new flops lengthen four scan chains, which release 1.1 defined,
       and the lengths given were release 1.2's.
     - High
     - The outcome table lists the chains, and section Scan and the
       integration notes give release 1.3's lengths.
     - ``make eco1-checks`` (scan shift through every chain of the ECO
       top).
   * - 34
     - The interface set the flag in the cycle that takes the 64th beat,
       the specification in the next one (CHANNEL_HIGH).
     - Low
     - The interface names the cycle that writes the beat's upper half and
       says why the next header cannot be taken before it.
     - ``test=back_to_back`` (a GROUP right behind a complete CHANNEL).
   * - 35
     - The specification's ordering section copied the flags when a GROUP
       "is accepted", a word the interface uses for the port's handshake.
     - Low
     - It says "when the decoder takes it into that slot".
     - ``test=back_to_back``.
   * - 36
     - "The only place where the rule is stated" was not true.
     - Low
     - Sentence removed.
     - None needed.
   * - 37
     - Two rows of the ordering table lacked "since the last reset", and
       the row of a complete CHANNEL overlapped the row of a cut after it.
     - Low
     - Both fixed.
     - ``test=unwritten_user`` and ``test=complete_after_cut``.
   * - 38
     - The row of a reset during a CHANNEL said the written words stay in
       the SRAM, where section Reset calls them undefined.
     - Low
     - The row says why those words never reach a result.
     - ``test=reset_in_channel``.
   * - 39
     - Two groups with a cut CHANNEL between them: the mix shows only when
       the flag is set.
     - Low
     - The row gives both cases.
     - ``test=same_user_in_flight`` (a one-beat CHANNEL 3 between two
       groups, flag set).
   * - 40
     - The outcome table's second row was a subset of the first, and the
       third lacked the rounding.
     - Low
     - Rows merged, floor(b/4) written out.
     - The model's ``test_flag_cases``.
   * - 41
     - The framing row of a short bank changed its wording from release 1.1
       without saying so.
     - Low
     - The interface calls it a correction of wording.
     - ``test=short_bank``.
   * - 42
     - No document said that a discarded packet never sets a flag.
     - Low
     - Section Channel flags says so.
     - ``test=reset_in_channel`` (the source finishes the cut packet, which
       is discarded) and the model's
       ``test_discard_through_first_tlast_after_reset``.
   * - 43
     - The first metal-only trial closed with setup at -1216 ps at SS, and
       the ECO stage had no check that would stop it.
     - High
     - The spares stay in compact clusters, a cone takes spares from its own
       region's clusters first, and the stage stops when setup or hold is
       negative on the router's parasitics.
     - The ECO stage log and sign-off's slack check on the ECO top (run
       records of release 1.4).
   * - 44
     - The hold loop passed its 4.3 ps margin in seconds, so it took only
       endpoints with negative slack.
     - High
     - The margin is given in the library's unit (ps).
     - The ECO stage log, hold rounds, and sign-off's slack check at FF.
   * - 45
     - Spares inserted before placement were spread up to 137 um by
       incremental global placement, so a cluster no longer served one place.
     - High
     - The spare stage runs after placement and puts each spare in the free
       site nearest its cluster's centre.
     - ``make spare-lists`` fails when a cluster spans more than 40 um in x
       and y together.
   * - 46
     - The script's reach was 150 um against the plan's 100 um, a cone
       borrowed spares from any region, and within 100 um the first pool
       did not hold ECO 1.
     - High
     - Reach is 100 um, the serving region's clusters come first, and the
       clusters sit beside the registers a change reads.
     - The ECO's spare list (use and distance of every taken spare, and
       free of all by region and type).
   * - 47
     - The synthesized remap of ECO 1 needs AO21x1 and OAI21x1, which no
       kit holds, and more AND2x2, OA21x2 and INVx1 beside the event store
       than the pool has.
     - High
     - Open. The kits follow the hand patch; the specification says a change
       in the remap's form must first be mapped by hand to the kit's types.
     - ``make eco1-patch-mix``.
   * - 48
     - Spare flops were not dont_touch, so repair sized two of them to
       SDFHx2 and they left the pool.
     - Medium
     - Spare flops join the clock tree free and are made dont_touch once it
       is built.
     - The spare lists count every spare flop as SDFHx1.
   * - 49
     - Moving a spare's clock pin to a gated leaf had no limit on distance
       and dropped release 1.3's rule that the leaf's sinks hold by 8 ps.
     - Medium
     - The leaf must lie within 15 um, hold by 8 ps at FF and take at most
       four new sinks.
     - The ECO stage log (``eco1 clock`` lines) and sign-off's clocks and
       slack checks on the ECO top.
   * - 50
     - A tie whose spares were all taken was left driving an empty net.
     - Medium
     - The net was removed at first, but sign-off's frozen check then
       counted each such tie as a removed cell (24 in run C10). Since run
       C10b the tie keeps its empty net.
     - Sign-off's structure and frozen checks on the ECO top (C10b).
   * - 51
     - Equivalence with unused spare flops and with taken spares that keep
       spare names was not shown.
     - Medium
     - None needed in the design; the proofs were run.
     - Sign-off's equiv and rtl checks on all three layouts, and
       ``make equiv`` and ``make equiv-sinr_top_eco1``.
   * - 52
     - The plan said the scan stitch puts spare flops on the chains, while
       the stage inserts each behind its nearest scan flop, which can make
       chains uneven.
     - Medium
     - The plan describes the stage as built.
     - The scan-shift check of both levels and of the ECO top (chain
       lengths in the run records).
   * - 53
     - The ECO stage set every cell dont_touch and left it so in its
       database.
     - Medium
     - Cells that were not dont_touch in the base are released at the end.
     - Not covered by a check; the script was read.
   * - 54
     - HB2xp67, the delay spare, is on the layout's dont-use list.
     - Low
     - None needed: spares are made and wired by script, and the list only
       steers repair.
     - Sign-off's design and structure checks on both levels.
   * - 55
     - k-means is seeded in x order only, and nothing checks that each
       feeder has a cluster beside it.
     - Low
     - Fixed by a check. The spare list fails when a feeder, or any other
       unit of a planned region, has no cluster of its region within 100 um
       of its centre. Both levels of release 1.4 pass, though two pairs of
       feeders share their nearest cluster (``runs/spares.rst``).
     - ``make check-spares`` and ``make spare-clusters-bad``.
   * - 56
     - The clock power and tree cost of the spare flops were not measured.
     - Low
     - Measured per level from sign-off's power report.
     - The run record of the spare base.
   * - 57
     - Fill and base layers look safe, but the number of rerouted nets has
       no bound.
     - Low
     - Recorded, with no bound set.
     - Sign-off's frozen check (``nets_rerouted``) and the rerouting trace.
   * - 58
     - The SRAM's gate, ICGx1, would drive the 25 fF macro clock pin with
       an edge of about 187 ps at TT and 291 ps at SS, against 60 ps on
       clock pins at TT and the macro's own 227 ps.
     - High
     - The gate takes the tree's tap and drives only a BUFx8 of its own,
       which drives the macro. Both sit at the macro's clock pin.
     - Sign-off's clocks and electrical checks of the top (clock-pin slew
       at TT).
   * - 59
     - With the gate in the branch, the plan's taps could not give both
       leads within 100 um of the channel SRAMs at the die's ends, and the
       first choice of tap assumed the old branch delay.
     - High
     - The branch delay of gate and buffer is measured and used for the
       second choice, the assumed delay is raised to 75 ps at SS and 48 ps
       at FF, and taps may lie up to 200 um away. Four channel SRAMs still
       lead their registers by less than the aim.
     - The clock stage's lead table and SRAM hold report, and sign-off's
       hold at SS and FF.
   * - 60
     - As first written, the clock plan took the macro's clock pin off the
       gate and hung the macro on the tree, so the gates lost their loads
       and the layout would remove them.
     - High
     - The plan takes each gate's clock pin off for the tree and leaves the
       macro behind its gate, and finds the gate from the macro's clock net.
       The lead is measured at the macro pin.
     - The equivalence check of the routed top, the clock-gating check (24
       gates drive a macro) and the SRAM clock activity in sign-off's power
       report.
   * - 61
     - The project's clock-gating check failed any gate that drives no
       register, so it would fail on the 24 SRAM gates.
     - Medium
     - A gate that drives a macro's clock passes, and a gate that drives
       neither a register nor a macro still fails.
     - ``make check-clock-gating`` and ``make check-clock-gating-bad``.
   * - 62
     - A tap earlier by the branch delay lengthens the unshared clock path,
       so the 5% derate takes some hold margin from the SRAM inputs at FF
       and from the read data at SS.
     - Medium
     - Measured, not changed. The hold repair pads the SRAM inputs that
       miss.
     - Sign-off's hold at SS and FF, and the hold-cell count.
   * - 63
     - The expected saving holds only if sign-off charges the macro's clock
       pin at its simulated rate and not at the clock's.
     - Medium
     - Shown on the first layout with the gates: sign-off's activity gives
       the channel SRAM clocks 71.9% and the precoder SRAM clocks 17.3% of
       the clock's toggles, and the SRAMs' own power fell from 100.5 to
       39.2 mW.
     - Sign-off's power check of the top.
   * - 64
     - The enable timing in the plan left out the gate's and buffer's delay,
       by which the gate's clock pin leads the registers more than the
       macro does.
     - Low
     - The section gives the larger lead. The enable still has most of a
       cycle for setup.
     - Sign-off's gating setup and hold at SS and FF.
   * - 65
     - Neither change shows in any result, so a mutant that reads every
       precoder chunk, or one that holds a gate open, passes every bench.
     - Low
     - The feeder asserts that a precoder word is read only for its first
       chunk, and the assertion fails the workload on a copy that reads
       every chunk. A gate held open still shows only in the power report.
     - ``make precoder-read-bad``, sign-off's mutants and its power check.
   * - 66
     - The SRAM gates drive macros that scan treats as black boxes, so an
       enable stuck at 0 is not caught by scan patterns.
     - Low
     - Accepted. The SRAMs are not on the chains either.
     - None.

The review also raised smaller points that the plan left to the designers.
Each is settled in the specification: saturation of a rounded value of
+32768, log2 of zero, the ingest limit for groups of three layers or fewer,
the bank chosen by group number, the output slice behind ``result_tready``,
the pin order at the west corner, the shared strip between channel SRAM
columns, chunks at K = 3, the reset after a change from scan shift to
functional mode, hold in shift mode behind clock gates, and clearing of
registers behind clock gates during reset.
