Stage gate at FF and the clock report's insertion limit
=======================================================

Two of the project's own checks left a target without a check that could
fail. This record gives what each read before, what it reads now, the
failing cases, and the figures of the new checks against sign-off's on the
same layouts (tile R20, top R23).

Hold at FF in the stage gate
----------------------------

Before. CI's slack gate on the routed levels (``make check-slack
SLACK_STAGE=final``) read the last ``worst slack min`` line of each level's
``final.log``. The final stage writes that log from a session that loads
the SS libraries only, so the gate read hold at SS. Hold at FF was read in
CI only at the ports (``check-port-slack``) and on the paths across the
tiles' pins (``flat-timing``); register-to-register hold at FF inside the
routed levels was read only by sign-off, which CI runs without its timing
groups.

Now. Each routed level is timed by a stage of its own
(``flow/final_timing.tcl``), one corner a session, on the final stage's
SPEF, with the flow constraints read once the wires are annotated, so that
the port budgets' reference register is picked on them. It writes
``final_SS.timing`` and ``final_FF.timing``. ``check-slack`` at the final
stage reads both and, for the stages after the clock tree (the tree stage
and the final one), requires a hold figure at SS and at FF, each from a log
whose session names that corner: every stage session now prints the
corners it loaded (``corners: SS`` before the tree and in the final stage,
``corners: SS FF`` from the tree on). A hold line in a log that names no
corners stands for none. The routing stage's log holds only global-route
figures, which its start limits judge, so it is no stage of this gate.

Failing cases (``make check-slack-bad``, in CI): a clean SS file beside an
FF file with -0.8 ps of hold must fail on the FF hold, and a level read at
SS alone must fail for want of an FF figure. Run with the previous
``scripts/check_stage_slack.py`` in the working build, the target failed
(``make: *** [Makefile:80: check-slack-bad] Error 1``): the previous
script knows no ``--hold-corners`` and wrote no FF miss. Given the SS
figures of the same case, as the final stage's log gave it, the previous
script printed ``PASS sinr_top: WNS 12.0 ps, TNS 0.0 ps, hold 3.0 ps``.

Figures of the gate in the working build, whose layouts are byte for byte
R20 and R23 (GDS 366d24f0 and 7afc7c74), beside sign-off's of the release
run C11 on the same layouts. The gate times the flow constraints (scan
enable free, inputs 2 ps early at the top) on the router's extraction;
sign-off times the functional mode on its own.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - Tile, gate
     - Tile, sign-off
     - Top, gate
     - Top, sign-off
   * - Setup at SS
     - +21.9
     - +29.5
     - +51.5
     - +60.2
   * - Hold at SS
     - +8.6
     - +9.4
     - +11.9
     - +10.3
   * - Hold at FF
     - +1.2
     - +1.7
     - +2.2
     - +1.5

The gate reads the top's hold at FF 0.7 ps better than sign-off, so a
routed top that misses sign-off's hold at FF by less than about 0.7 ps can
pass it. The tile reads 0.5 ps worse. Both offsets rest on this one pair of
layouts.

The tree stage's log of the top reads hold -0.1 ps over both corners
(``make check-slack SLACK_STAGE=7_cts``), as before the change: the top's
hold repair before routing works to a margin of 0 on placement estimates,
and the routed repair closes hold. CI does not gate that stage.

Mean insertion in the clock report
----------------------------------

Before. ``scripts/clock_report.tcl`` opened no open-targets or pending
file and held the mean insertion to no limit; ``signoff/open_targets``
and the README said that it read the file.

Now. The report computes the mean over the registers of each arrival
midway between its early and late figure at SS, which takes the OCV
derates out as the port budgets count the mean arrival, and holds the
top's to 350 ps. A larger figure passes only while ``signoff/open_targets``
lists ``sinr_top:clock_latency`` (``OPEN``); without the row it fails. The
report keeps its placement parasitics. On R23 it reads 382.1 ps, where
sign-off reads 378.3 ps; on the router's extraction of the same layout the
midway mean is 373.2 ps, so placement parasitics read the closer and the
higher figure.

Failing case (``make clock-report-bad``, in CI): the routed tile held to
100 ps (it reads 189.4 ps) must fail with no row and report ``OPEN`` with a
row. Run with the previous clock report, the target failed with ``clock
report passed a mean insertion over its limit with no open-target row``.
