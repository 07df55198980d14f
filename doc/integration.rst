Integration notes
=================

``sinr_top`` is a hard macro of 522.936 x 261.360 um that abuts the MU
scheduler partition on its south edge. These notes give what the SoC must
know about the block and provide to it. Port behaviour and packet formats
are in the interface document, and the runs named here (R for layout, S for
sign-off, C for a whole sign-off of a clean build) are in ``runs/runs.rst``.

The channel flags of the interface document are part of the RTL, so
release 1.5 lays out the top from that RTL in one piece, with its spare
cells, on a new mask set. A layer whose user has no complete CHANNEL since
reset reports -10.0 dB, and every other stream gives release 1.1's results.
Ports, pin order, outline and abstract are those of release 1.1 (the top's
LEF gives the same pins). Releases 1.3 and 1.4 carried the same flags as an
engineering change, the last in metal only on the spare top (layouts R21
and R22). Release 1.2 (R18-3) is superseded and must not be integrated.

The figures in these notes come from release 1.5's top (layout R23) and
its tile (R20, unchanged since release 1.4), as the release run C11 built
and signed them off. The top's LEF is byte for byte release 1.4's.

Release 1.5 gates each SRAM's clock with that SRAM's own access, so an SRAM
sees a clock edge only in the cycles in which it is enabled, and the top
draws 242.5 mW at TT on the sustained workload against 305.6 mW in
release 1.4. No port, timing budget or result changes with it.

Both levels carry spare cells for later metal-only fixes: 980 in the top
and 176 in each tile instance, with their ties. Every spare with its place
and region is listed in ``runs/spares_sinr_top.rst`` and
``runs/spares_sinr_tile.rst``. A fix of the tile lands in all eight
instances at once. Spare gates and ties are dont_touch in the databases,
and spare flops are scan flops on the chains.

Views
-----

``make handoff`` gathers the views into ``build/handoff`` and lists each
file in ``MANIFEST`` with its size, checksum, make target, run and commit.

============================================  ==========================================
File                                          Contents
============================================  ==========================================
``sinr_top.gds``, ``sinr_tile.gds``           Layout of the top and the tile
``sinr_top.lef``, ``sinr_tile.lef``           Abstracts
``sinr_top.v``, ``sinr_tile.v``               Routed netlists
``sinr_top.spef``, ``sinr_tile.spef``         Extracted parasitics
``sinr_top_SS.lib``, ``sinr_tile_SS.lib``     Timing models at SS, and the same at TT, FF
``sinr_top.func.sdc``                         Function at 1474.56 MHz
``sinr_top.scan_shift.sdc``                   Scan shift at 100 MHz
============================================  ==========================================

The SRAMs are the kit's fakeram_256x128 and fakeram7_64x256, which have no
layout. The GDS holds them as empty cells of those names, and their timing
is the kit's one typical view. Each timing model was written in a session
that loaded only its own corner, with the tile's model and the SRAMs' view,
and without a driving cell on ``clk``. Its arcs carry the 5% OCV derates
but no clock uncertainty.

The SDCs are the sign-off modes resolved on the routed netlist. Every port
budget counts from ``-reference_pin``, the register whose clock arrival is
nearest the mean at SS, TT and FF (within 0.1 ps at each), so the SDCs need
propagated clocks and the SPEF. ``make handoff`` reads each one back into
OpenSTA alone and checks that it gives the constraints, port arrivals and
port slacks of the mode SDC at all three corners.

Pins and routing
----------------

All 361 signal pins lie on the south edge on M5, 0.024 x 0.084 um each, at
a pitch of 1.392 um from x = 10.908 um to x = 512.028 um. From the west
corner they run in this order:

- ``result_tdata[2n]``, ``result_tdata[2n+1]`` and ingest byte lane n
  (``ingest_tdata[8n]`` to ``ingest_tdata[8n+7]``), for n = 0 to 15
- the scan pins of chains 0, 1, 8, 9, 2, 3, 10 and 11, each pair of chains
  as two ``scan_in`` and then two ``scan_out``
- ``ingest_tvalid``, ``ingest_tready``, ``ingest_tlast``, ``rst_n``,
  ``clk``, ``scan_en``, ``result_tvalid``, ``result_tready`` and
  ``result_tlast``, with ``clk`` at the centre of the edge (x = 261.468 um)
- the scan pins of chains 4, 5, 12, 13, 6, 7, 14 and 15 in the same way
- the first pattern again for n = 16 to 31

Signals inside the block use M1 to M7, and M8 and M9 carry the supplies.
The LEF obstructs M1 to M9 over the whole outline, so no SoC wiring
crosses the block.

Power
-----

The supply pins are the block's M9 straps, ``VDD`` and ``VSS``, which run
north to south over the full height. Each rail has 65 straps of 1.6 um at a
pitch of 8 um, ``VDD`` centred at x = 3.16 um plus multiples of 8 um and
``VSS`` 4 um east of each.

The IR figures assume that the SoC's bumps feed these straps directly.
The bumps are 16 um square at a pitch of 50 um on each rail. The 55
``VDD`` bumps are centred at (11.468 + 50i, 18.180 + 50j) um and the 50
``VSS`` bumps at (36.468 + 50i, 43.180 + 50j) um, so each rail's bumps sit
half a pitch from the other's in x and y. Each bump feeds the M9 and M8
crossings of its rail beneath it, 285 points for ``VDD`` and 255 for
``VSS``. They are listed as ``power.sources`` in
``signoff/sinr_top.power.toml``, which ``flow/sinr_top/power_sources.py``
writes from the built grid.

The 3% static drop is split as 2.5% in the top and 0.5% in each tile. The
power and drop figures are kept in this one table.

===================================  ===========================  =====
Figure                               Value                        Run
===================================  ===========================  =====
Tile power at TT, full issue rate    16.61 mW                     C11
Tile static drop, 0.5% share         0.29% worst rail             C11
Top power at TT, macros included     242.5 mW, estimate           C11
Top static drop, 2.5% share          2.25% worst rail, estimate   C11
===================================  ===========================  =====

The worst rails of the two levels drop 2.54% together, within the 3%.
The top's figures count each tile at the power of its own run and each
SRAM at 1.2 mW, the specification's figure, because the kit's SRAM views
hold no power.

Clock
-----

``clk`` is the only clock, at 1474.56 MHz (678.168 ps) in function and
100 MHz (10 ns) in scan shift. Its insertion delay below was measured
with OpenSTA on the handed-off top of release 1.5 (R23), with propagated
clocks, the parasitics of its SPEF and the hand-off func SDC, one corner a
session (``scripts/handoff_clock.tcl``). Each register clock pin (spare
flops included, and the clock pins of the SRAMs and tiles) counts midway
between its early and late arrival, and clock gates are left out. The
figures count from the input of the tree's first buffer, 2 um from the pin,
so the BUFx2_ASAP7_75t_L that the SDC puts in front of ``clk`` is not
included. Sign-off C11 reported a mean latency of 378.3 ps at SS, 287.5 ps
at TT and 237.8 ps at FF by its own measure, which counts from the port
(release 1.4, R21: 379.5 ps at SS; release 1.1, R17: 364.0 ps).

.. table:: Clock insertion delay from ``clk`` to the registers (ps), the hand-off views of layout R23

   ======================================  =====  =====  =====
   Figure                                  SS     TT     FF
   ======================================  =====  =====  =====
   Mean over the registers                 355.6  270.3  224.0
   Earliest register, early derate         172.7  132.0  109.9
   Latest register, late derate            406.3  306.0  254.4
   Slew at ``clk`` from BUFx2_ASAP7_75t_L  42.6   28.2   20.6
   ======================================  =====  =====  =====

Each SRAM's clock passes its own clock gate and a BUFx8 at the macro's
clock pin, fed from a tap of the register tree chosen so that the macro is
clocked ahead of the registers around it (aimed at 90 ps at SS and 60 ps
at FF). By the project's clock report of R23 at SS (placement parasitics),
the precoder SRAMs' clock pins arrive at 302.7 to 342.3 ps, 68.6 to 101.5
ps ahead of the registers within 40 um, and the channel SRAMs' at 310.8 to
391.4 ps, 23.8 to 99.4 ps ahead. The tiles' clock pins arrive at 220.6 to
240.0 ps, 166.6 to 186.8 ps ahead of the top's registers, which the tile's
own insertion makes up.

The port budgets count from the mean arrival at the registers, so the SoC
must plan the clock at the pin with this latency.

Port timing
-----------

Every port is registered inside the block. The budgets of the func SDC
count from the mean clock arrival at the registers, with
BUFx2_ASAP7_75t_L driving every input and 5 fF on every port.

================  ==================================================
Port group        Budget
================  ==================================================
``ingest_*``      305 ps input delay, 305 ps output delay on tready
``result_*``      240 ps output delay, 240 ps input delay on tready
``rst_n``         305 ps input delay
scan ports        305 ps in function, 1,000 ps in scan shift
================  ==================================================

The table below sets the top's Liberty arcs beside these budgets
(``scripts/port_budgets.py``, whose output is kept in
``scripts/port_budgets.rst``). Each arc is read at the slews of the
budgets' drivers and given for the worst pin of its group. A margin counts
from the mean insertion delay above and takes off 20 ps of setup or 8 ps
of hold uncertainty. The flat slack of the same ports on the routed top
under the hand-off SDC is given in brackets. It is lower on the inputs
because it also counts the BUFx2 drive and derates the outside launch by
the block's 5% OCV.

.. table:: Stream port arcs of the top's Liberty and their budgets (ps), the hand-off views of layout R23

   =======================================  ===============  ===============  ===============
   Figure                                   SS               TT               FF
   =======================================  ===============  ===============  ===============
   ``ingest_*`` setup arc, worst            -143.0           -117.6           -103.2
   ``ingest_*`` hold arc, worst             315.7            242.5            207.9
   ``result_*`` clock to output, latest     585.5            434.0            347.0
   ``result_*`` clock to output, earliest   434.6            327.4            266.2
   Margin on the 305 ps input delay         +140.6 (+96.6)   +200.4 (+168.5)  +232.3 (+207.7)
   Margin on the 0 ps minimum input delay   +31.9 (+25.9)    +19.8 (+13.7)    +8.1 (+4.5)
   Margin on the 240 ps output delay        +188.3 (+182.8)  +254.5 (+250.9)  +295.1 (+292.3)
   Margin on the 0 ps minimum output delay  +71.0 (+75.8)    +49.1 (+50.7)    +34.2 (+35.7)
   =======================================  ===============  ===============  ===============

The smallest margin is hold on the ingest inputs at FF, +4.5 ps flat
against the 0 ps minimum input delay (release 1.4: +11.7 ps, when the
layout flow padded these inputs for 10 ps more than it now does), and the
smallest setup margin is on the ingest inputs at SS (+96.6 ps flat).

Reset
-----

``rst_n`` is synchronous and active low, and it acts only while
``scan_en`` is low. It must be held low for at least 16 cycles with
``scan_en`` low. Counting the first rising edge of ``clk`` that samples
``rst_n`` low as edge 0, every register takes its reset value at edge 4, and
beats accepted at edges 0 to 4 are lost. Counting the first edge that
samples ``rst_n`` high as edge 0, every unit leaves reset at edge 4 and
``ingest_tready`` is high after it, so the first beat can be accepted at
edge 5. A reset drops the
groups in flight, and a group whose results were being sent ends without
``result_tlast``. SRAM contents are kept but count as undefined until they
are written again.

After each reset the block discards ingest beats up to and including the
first one with ``ingest_tlast``. A source that is still in the middle of a
packet when ``ingest_tready`` rises therefore finishes that packet, and
every other source sends a NOP first. The block must also be reset after scan shift, before
it is used in function.

Scan
----

There are 16 chains. Chain 2t+k enters at ``scan_in[2t+k]``, passes
through top flops and through chain k of tile t, and leaves at
``scan_out[2t+k]``. Counted in the routed netlists of the handed-off top
(R23, release 1.5) and the tile (R20), the chains hold 2,209 to 2,283
flops, 871 of them in the tile, spare flops included (chain 12 is the
longest). Shift runs at 100 MHz on ``clk`` with ``scan_en`` high, so a
full load takes 2,283 cycles (22.83 us). The flops invert their data along
the chains. Chains 0, 3, 8, 9, 12 and 13 pass an odd number of inversions,
so they return the complement of what was shifted in, and the others
return it as it went in. The layout decides this, so it can change with
each layout.

``scan_en`` must be held low throughout function. Sign-off times function
with it at a constant 0, and its equivalence checks compare the netlists
with the RTL under that value. ``scan_en`` changes only between shift and
capture, and layout gave that change ten functional cycles (6.78 ns). Each
sign-off mode holds ``scan_en`` constant, so this change is not checked at
sign-off.

Estimates and partial checks
----------------------------

- SRAM timing is an estimate. The kit's SRAM views are typical only, so
  every corner uses the same view with a 10% derate each way. This covers
  every path and model arc through an SRAM. The stream port arcs above pass
  through none.
- The top's power and static drop are estimates, because each SRAM counts
  at 1.2 mW.
- DRC ran on a sample of the 10 um windows of each level (C11), as
  in earlier releases. The other windows are unchecked.
- Sign-off's rtl check leaves some compare points of the post-processor's
  scaling stage and of the tile's power unit to 20,000 random cycles
  (C11). The project's own equivalence proofs of the tile and of
  the top against their RTL pass.
- The kit has no LVS deck, so sign-off traced the GDS's metal and vias to
  the cells' pins without extracting devices, and it took the SRAMs as
  black boxes at their LEF pins (C11).
- One result that release 1.1 defined changes. After a CHANNEL cut short
  as the first for its user since reset, the subbands that the cut wrote
  whole read -10.0 dB (interface, section Channel flags). The change is
  accepted as part of the flag rule, whose purpose is that a layer without
  a complete channel vector since reset reports the minimum, -10.0 dB.
  Software that relied on release 1.1's value there must send a complete
  CHANNEL first.
