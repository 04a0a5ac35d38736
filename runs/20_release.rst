====================================================
Run 20: release 1.0, make signoff from a clean clone
====================================================

The release commit (214f711) was cloned into an empty folder with an empty
build folder, and ``make signoff SIGNOFF_ARGS="--record -j 4"`` rebuilt both
levels to GDS, ran the sign-off command on each and then the own checks.
Once the build was there, ``signoff run --release`` ran at each level on
what it had built, in folders of their own. ``make handoff`` followed.
``make signoff`` took 2 h 6 min, the top's DRC 1 h 48 min of it.

A first try of this run on the commit before (b254090) was stopped after
the tile's run: its ``faults`` check failed 7 of 9 with "the command fails
without the fault", because ``make signoff`` judged the tile before the top
was built, and the own checks read both levels. ``make signoff`` now builds
both levels before judging either (commit fa119f8), and the release commit
was made again on top of that fix.

Verdicts
========

``make signoff`` (with ``--record``)::

    SIGNOFF PASS qra_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, record
    SIGNOFF PASS qra_top: 31 passed; not applicable: frozen, rebuilt, record
    sign-off: every level and every own check passed

``signoff run --release``::

    SIGNOFF PASS qra_tile: 30 passed; not applicable: frozen, macros, rebuilt, levels
    SIGNOFF PASS qra_top: 32 passed; not applicable: frozen, rebuilt

Some lines of the release runs::

    qra_top   PASS  drc          3 of 3 items passed, 6678 s
                      note: density was not checked
    qra_top   PASS  lvs          11 of 11 items passed, 864 s
    qra_top   mutants  all 90 % (at least 85), 27 of 30 caught; control 100 %, 20 of 20 caught
    qra_top   coverage  lines 99.419 %, 685 of 689; branches 98.993 %, 295 of 298
    qra_top   PASS  faults       7 of 7 items passed, 60 s
    qra_top   PASS  record       18 of 18 items passed, 0 s
    qra_tile  mutants  all 100 %, 30 of 30 caught; control 100 %, 20 of 20 caught
    qra_tile  PASS  faults       9 of 9 items passed, 152 s

The three survivors at the top are ``u_feeder.due``, ``g_tile[5].sum_valid``
and ``g_tile[1].west_kind`` never reset (run 12).

Own checks
==========

::

    flat_timing: PASS
    model_check: PASS largest difference -0.020 ns, derate on the tile clock path up to 63 ps at slow
    ok   clk insertion 3.011 ns at g_tile[5].u_tile/out_data[14]$_DFF_P_, limit 4.6
    ok   clk skew 0.186 ns over 16508 flops and SRAMs (...), limit 0.7
    ok   tile clock pins 1.471 to 1.489 ns, spread 0.018, limit 0.1
    clock_check: PASS
    utilization_check: PASS
    scan_shift: PASS qra_tile chains of 620, 621, 620, 621 flops; qra_top chains of 3720, 3726, 3720, 3726, 1608, 69 flops
    reset_xcheck: PASS no control output of the top or the tile unknown in reset or after it, in the RTL and the netlists
    tm2_spacing: PASS 0 TopMetal2 shapes in qra_tile, 0 TopMetal2 shapes in qra_top

The model check now reads the sign-off run's parasitics, so its largest
difference is -0.020 ns, against -0.002 ns on the flow's in run 19.

Figures
=======

The GDS and DEF of both levels are byte for byte those of run 19 (and the
tile's those of run 11). ``runs/signoff.csv`` is this run's record.

=================  ==========  ==========  ==========  ==========
figure             tile, 11    tile, 20    top, 11     top, 20
=================  ==========  ==========  ==========  ==========
setup slack        0 (1)       0 (1)       +0.559 ns   +0.454 ns
hold slack         +0.100 ns   +0.100 ns   +0.143 ns   +0.154 ns
cell area (um2)    273,900     273,900     175,645     178,682
wire length (um)   493,180     493,180     753,841     772,280
power (mW)         17.27       17.05 (2)   123.5       122.5
IR drop            0.125%      0.123%      0.143%      0.123%
clk insertion      n/a         n/a         2.832 ns    3.011 ns
clk skew           0.180 ns    0.180 ns    0.202 ns    0.186 ns
=================  ==========  ==========  ==========  ==========

(1) the lockup latches borrow time; the worst flop path has +0.122 ns in
the final stage's report.

(2) the tile's bench gained a reset with a beat in flight in every run
(run 12b), which changed the workload's activity.

The top's power reads 122.5 mW here and 123.9 mW in runs 19 and the check
before this run, on the same layout and bench. The difference is inside the
record's 2% and was not traced.

Hand-off
========

``make handoff`` gathered the 22 files of the integration notes' table and
their checksums into ``build/handoff`` in 20 s, from the views and
extractions that this run built.

Not run here
============

Density was not checked by sign-off's DRC (the block carries no fill; see
run 16 and the integration notes). CI (``.ci/run`` on a clean clone, empty
home) passed on b254090, whose tested files equal the release's, in 464 s.
