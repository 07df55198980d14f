Integration notes
=================

``sinr_top`` is a hard macro of 522.936 x 261.360 um that abuts the MU
scheduler partition on its south edge. Everything the SoC must provide or
respect is listed here. Port behaviour, packet formats and reset are in the
interface document.

Views
-----

``make handoff`` collects the top's GDS, LEF, Liberty at SS, TT and FF,
netlist, SPEF and SDC into ``build/handoff``, with the tile's GDS, LEF,
Liberty and netlist behind them. The SRAMs are the kit's fakeram_256x128
and fakeram7_64x256, which have no layout; the GDS holds them as empty
cells of those names. Timing views are written one corner a session from
an SDC without a driving cell on ``clk``.

Pins and routing
----------------

Every signal pin is on the south edge on M5, at one pitch, in the
scheduler's order: from the west corner, ``result_tdata[2n]`` and
``result_tdata[2n+1]`` and then ingest byte lane n for n = 0 to 15, then the
handshakes, ``clk``, ``rst_n``, ``scan_en`` and the scan ports with ``clk``
at the centre of the edge, then the same pattern for n = 16 to 31. No
signal pin lies on another edge. Signals inside the block use M1 to M7;
M8 and M9 carry the supplies.

Every port is registered inside the block. The budgets assumed of the
SoC, from the mean arrival of the clock at the port registers:

================  ==================================================
Port group        Budget
================  ==================================================
``ingest_*``      305 ps input delay; 305 ps output delay on tready
``result_*``      240 ps output delay; 240 ps input delay on tready
``rst_n``         305 ps input delay
every port        driven by BUFx2_ASAP7_75t_L, 5 fF load
================  ==================================================

Clock
-----

There is one clock, ``clk``, at 1474.56 MHz (678.168 ps) in function.
Scan shift runs at 100 MHz (10 ns) on the same pin. The block's tree is
415 ps deep at SS from the pin to the registers (skew 78.8 ps, sign-off
run S7), and the port budgets above count from its mean arrival, so the
SoC's clock arrival at the pin must be planned with that latency. After a change from
scan shift to function the block must be reset.

Power
-----

The block assumes the SoC's bumps feed its M9 mesh directly: 16 um square
pads at a pitch of at most 50 um on each rail, VDD and VSS offset by half a
pitch. The feed points used for the static IR analysis are listed as
``power.sources`` in the top's sign-off configuration (generated from the
built grid). The static drop budget is 2.5% in the top and 0.5% in each
tile; the analysis gave 0.89% on VDD and 1.09% on VSS in the top (sign-off
run S7) and 0.20% in the tile, with 1.2 mW for each SRAM. The block drew
199.1 mW at TT on the throughput workload (S7).

Reset
-----

``rst_n`` is synchronous and active low and must be held for at least 16
clock cycles. After each reset the block discards ingest beats up to and
including the first one with ``tlast``, so a source that was cut
mid-packet finishes its packet and a source that starts afresh sends a NOP
first.
