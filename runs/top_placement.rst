Top placement: from -857 ps to +48 ps
=====================================

The first placement of the top ran on a trial floorplan (443.880 x
235.710 um) that kept 10 um feeder strips and dropped rows only where they
overlapped the tile array. It failed by far:

.. code-block:: text

   u_reset_pipeline.sequencer_rst_n -> u_read_bus.region_command[*]   -856.6 ps  (52 paths)
   u_tile4 / u_tile5 res_*          -> u_result_return stage 0        -576 / -393 ps
   u_packet_decoder                 -> u_ingest_router.g_side[1]      -461 ps
   precoder SRAM reads in u_feeder5 / u_feeder6                        -330 / -257 ps
   result_tready                    -> u_result_port                  -172 ps

Almost every failing path had one or two logic cells and 20 to 37
buffers, so the cause was distance and the floorplan, not logic depth.
The trial die was too small for its logic rows, so the placer spread the
feeders' and the post-processor's registers far from their loads, and
nothing could be buffered over the tile array.

The floorplan was then fitted to the real tile (71.064 x 48.060 um): a
column pitch of 80.928 um (9.864 um channels), a 17.82 um logic row
between each tile's precoder pair and its pins, 11.4 um strips between
the SRAM pin edges, an 84 um south band and 101 um ends for the channel
SRAMs, on a 522.936 x 261.360 um die. The broadcast registers (reset tree,
read and write buses) were checked to be distinct copies per region. On
this floorplan the paths above had 80 to 350 ps of slack. What failed
were the tiles' scan outputs, wired straight to the top's scan_out ports
(-123.1 ps from u_tile4, under the port's output budget). The scan stitch
now threads each tile into its chain's loop of top flops where it adds
the least wire.

=======  ===========================  ===========  ==========  =========  ======
Run      Floorplan and change         WNS (ps)     TNS (ps)    Failing    Util.
=======  ===========================  ===========  ==========  =========  ======
run1     trial floorplan              -856.6       -104,021    1,097+     77% [1]_
run1     real floorplan               -123.1       -634        23         19.5%
before   real, routed tile views      -14.8        -28         2          19.9%
run4     tiles inside scan loops      +48.4        0           0          19.5%
=======  ===========================  ===========  ==========  =========  ======

.. [1] of the trial die's rows, which were far fewer

All runs are at SS with ideal clocks, scan flops, clock gates, 5% OCV and
20 ps uncertainty. run4 has 50,309 cells (3,996 buffers, 21,351 flops,
2.3% SLVT). Its worst path is inside the post-processor (norm log2 to the
noise exponent). A global route of run4 with the tile's layer adjustment
of 0.25 left 144 overflowing gcells in the feeder strips of pairs 2 and 5
and the logic row under tile 2; at 0.10 it had no overflow (+32.0 ps
before the clock tree).
