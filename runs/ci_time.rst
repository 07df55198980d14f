CI time by stage
================

Design review finding 11 asked for CI's time by stage at the first
full-size landing. ``bash .ci/run`` ran on a fresh clone of the commit
that first routed both levels, on this 15-core machine, with a whole
sign-off run of the top going on beside it. It passed in 23 min 51 s.

==========================================================  ==========
Stage                                                       Time
==========================================================  ==========
packages, model tests                                       1 min 30 s
tile: lock, design, bench, coverage, mutants                about 2 min
top: lock, design, bench, coverage, mutants                 7 min 36 s
synthesis and placement, both levels                        1 min 31 s
early sign-off, floorplan and slack checks, both levels     6 min 31 s
clock tree, routing and GDS, both levels                    3 min 43 s
final slack, scan, reset, Vt, flat timing, equivalence      about 6 min
==========================================================  ==========

The committed tile views let the top be laid out without waiting for a
routed tile, as the finding proposed; in practice the tile routes in under
a minute, so the top's mutants and the early runs dominate. The flow runs
four threads a step, so the two levels could also go side by side if the
time grows.

After the re-stitched top and the moved SRAM branches (run R9), the same
``bash .ci/run`` on a fresh clone of the commit that was signed off
(S6, S7), with an empty HOME and no other whole run beside it, passed in
25 min 31 s, and its top DEF was byte-identical to R9's.

For release 1.0 the same ``bash .ci/run`` on a fresh clone of commit
8e7cf0e, with an empty HOME, passed in 33 min 8 s. It ran at a lower
priority beside the release run C3, and it now also runs the port,
clock-gating and loop-report checks with their failing cases.
On the last commit of that landing (41583ea), alone on the machine, it
passed in 24 min 1 s.

For release 1.1 the same ``bash .ci/run``, on a fresh clone with an empty
HOME on the replaced machine, passed in 15 min 20 s on commit 6e9dc56 (top
R15) and in 15 min 7 s on commit 6a6eb84 (top R17, the flow of the release
run C6), each at a lower priority beside other runs. The second built a
top DEF byte-identical to C6's.

For release 1.2, which adds the ECO's patches, the patched model's tests,
sign-off's lock, design and bench checks on the patched copies, the ECO
script through routing, its hold-cell count and its equivalence proof, the
same ``bash .ci/run`` on a fresh clone with an empty HOME passed in 32 min
on commit aeb198e (beside the release run C7), in 27 min 46 s on c4cb05e
(beside C7) and in 25 min 21 s on ebe6c1f, the records of release 1.2,
alone. Each built an ECO top DEF byte-identical to C7's, and the ECO's
bench check ended OPEN on the pending framing run.

For the release 1.5 gates (the routed levels timed at SS and FF in
sessions of their own, the clock report's insertion limit, and their
failing cases), the same ``bash .ci/run`` on a fresh clone of commit
9a7c660 with an empty HOME, on a replaced machine beside the release run
C12, passed in 18 min 40 s and built tile and top GDS byte for byte R20's
and R23's.
