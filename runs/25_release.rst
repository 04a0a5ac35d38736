=========================================================
Run 25: release 1.2, make signoff from a clean clone
=========================================================

Commit df338d4 was cloned into an empty folder with an empty build folder,
and ``make signoff SIGNOFF_ARGS="--record -j 4"`` rebuilt the tile, release
1.1's top and the ECO level to GDS, ran the sign-off command on the tile and
then on the two tops side by side, the own checks on both tops and ``make
eco-figures``. Once the tile's run had written its record, ``signoff run
--release`` ran on the tile. Each top's figures were recorded first by a run
of the groups that give them (``--only
bench,size,placement,routing,power,slack,constrained,exceptions,goals,frozen
--record``, in a folder of its own), and ``signoff run --release`` on each
top followed, beside the full record runs, whose DRC with the kit's extra
rules takes about an hour and a half. ``make handoff`` ran at the end. The
release commit differs from df338d4 only in documents and run records.

CI (``.ci/run`` on a clean clone of df338d4 with an empty home) passed in
1,062 s, beside the release run.

The tile and release 1.1's top came out byte for byte as in release 1.1
(run 22): the GDS, DEF and netlist of both levels have the same checksums
as that run's build. The ECO level came out byte for byte as in run 24.

Verdicts
========

``make signoff`` (with ``--record``)::

    SIGNOFF PASS qra_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, record
    SIGNOFF PASS qra_top: 31 passed; not applicable: frozen, rebuilt, record
    SIGNOFF PASS qra_top_interrupt: 32 passed; not applicable: rebuilt, record
    sign-off: every level and every own check passed

``signoff run --release``::

    SIGNOFF PASS qra_tile: 30 passed; not applicable: frozen, macros, rebuilt, levels
    SIGNOFF PASS qra_top: 32 passed; not applicable: frozen, rebuilt
    SIGNOFF PASS qra_top_interrupt: 33 passed; not applicable: rebuilt

The ECO level's record run, with the kit's extra DRC rules::

    PASS  drc          3 of 3 items passed, 7204 s

Some lines of the ECO level's release run::

    PASS  equiv        6 of 6 items passed, 257 s
    PASS  frozen       5 of 5 items passed, 502 s
    PASS  drc          3 of 3 items passed, 1845 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 2632 s
            note: survivor 8 (all): .../qra_top_interrupt/src/rtl/qra_feeder.sv:52: u_feeder.due is never reset
            note: survivor 21 (all): .../qra_top_interrupt/src/rtl/qra_tile.sv:340: g_tile[5].u_tile.sum_valid is never reset
            note: survivor 100 (control): .../qra_top_interrupt/src/rtl/qra_mbist.sv:443: u_mbist.finish stuck at 0 ...
    PASS  faults       10 of 10 items passed, 126 s
    PASS  record       18 of 18 items passed, 0 s

Figures against run 22
======================

The ECO level is the top of release 1.2; release 1.1's top was judged again
as the ECO's base, and its sign-off figures equal run 22's. The last six
rows come from the own checks of this run on both tops, since run 22 did not
report the ``hclk`` tree and its floorplan check did not finish on the
routed top.

==========================  ==================  ==================
figure                      qra_top, run 22     ECO level, run 25
                            (and 25)
==========================  ==================  ==================
setup, slow                 +0.549 ns           +0.549 ns
hold, fast                  +0.154 ns           +0.154 ns
power (workload)            123.1 mW            123.2 mW
timed endpoints             10,704              10,755
cell area                   201,558 um2         203,039 um2
wire length                 935,484 um          942,210 um
synthesized cells           7,508               7,594
update_cycles               17,762              17,762
mutants, all and control    28 of 30, 19 of 20  28 of 30, 19 of 20
coverage, lines, branches   99.3%, 97.9%        99.3%, 98.0%
clock insertion, ``clk``    3.159 ns            3.159 ns
clock skew, ``clk``         0.199 ns            0.199 ns
``hclk`` insertion, skew    0.480, 0.006 ns     0.497, 0.017 ns
scan chain 5                107 flops           117 flops
utilization (own)           52.4%               52.5%
floorplan check             37 of 37            38 of 38
==========================  ==================  ==================

The mutants' draw at the ECO level holds one mutant of the interrupt's
logic (``irq_enable_write`` inverted), which run ``workload`` catches.
