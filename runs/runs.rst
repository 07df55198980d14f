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
   * - F1
     - ``make checks clock-report`` on the final databases of R5 and R7
     - PASS: scan shift 2 x 855 and 16 x 2,190 (one 2,181), SLVT 17.6%, accumulator loops +71.9 ps, tile pins hold at FF +16.1 ps flat
   * - B1
     - top bench ``+test=workload``
     - ``FIGURE group_cycles 1152``, ``FIGURE group_chunks 8``
