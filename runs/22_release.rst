====================================================
Run 22: release 1.1, make signoff from a clean clone
====================================================

Commit 54c70f6 was cloned into an empty folder with an empty build folder,
and ``make signoff SIGNOFF_ARGS="--record -j 4"`` rebuilt both levels to
GDS, ran the sign-off command on each and then the own checks. Once the
tile's run had written its record, ``signoff run --release`` ran on the
tile. The top's record is written only at the end of its whole run, which
the DRC with the kit's extra rules takes about two hours to reach, so the
top's figures were recorded first by a run of the groups that give them
(``--only bench,size,placement,routing,power,slack,constrained,exceptions,goals
--record``, in a folder of its own), and ``signoff run --release`` on the top
followed. ``make handoff`` ran at the end. The release commit differs from
54c70f6 only in documents and run records.

A first try on 35fa0db was stopped: the SRAM fault run stood as an extra
bench of the top, and the mutants check, which builds the design flat,
could not compile its references into the SRAM model ("Can't find
definition of 'u_memory' in dotted scope"). CI failed on the same. The
fault run is now an own check (``make bist-faults``, commit 54c70f6).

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

    qra_top   PASS  drc          3 of 3 items passed, 1321 s
                      note: the kit's extra rules were not run: this is a release of over 10,000 cells
    qra_top   PASS  lvs          11 of 11 items passed, 928 s
    qra_top   mutants  all 93.333 % (at least 85), 28 of 30 caught; control 95 % (at least 70), 19 of 20 caught
    qra_top   coverage  lines 99.268 %, 949 of 956; branches 97.911 %, 375 of 383
    qra_top   PASS  faults       8 of 8 items passed, 44 s
    qra_top   PASS  record       18 of 18 items passed, 0 s
    qra_top   size  6987 cells (at most 19500), buffers and ties aside; 13000 planned
    qra_tile  mutants  all 100 %, 30 of 30 caught; control 100 %, 20 of 20 caught
    qra_tile  PASS  faults       9 of 9 items passed, 71 s

The release run leaves out the kit's extra DRC rules above 10,000 cells,
which the top now has (10,316 placed). The ``--record`` run of ``make
signoff`` ran them: ``PASS drc 3 of 3 items passed, 5324 s``, with no
marker. ``make signoff`` took 1 h 47 min, most of it that DRC.

Survivors at the top: ``u_feeder.due`` and ``g_tile[5].sum_valid`` never
reset, as in release 1.0 (run 12), and in control
``rtl/qra_mbist.sv:443``, the result registers' load stuck at 0. Only a
failing memory test shows the last one, and only the SRAM fault run can make
a test fail; that run catches it and is planted with this very change as
the fault ``bist_faults_results_never_loaded``, which the ``faults`` check
passed. The release-1.0 survivor ``g_tile[1].west_kind`` was not drawn this
time. The uncovered lines of ``qra_mbist.sv`` are the default arms of the
phase and March-step case statements.

Own checks
==========

::

    flat_timing: PASS (drivers without parasitics: 16)
    model_check: PASS largest difference -0.020 ns, derate on the tile clock path up to 63 ps at slow
    ok   clk insertion 3.159 ns at g_tile[1].u_tile/out_data[14]$_DFF_P_, limit 4.6
    ok   clk skew 0.199 ns over 16669 flops and SRAMs (...), limit 0.7
    ok   tile clock pins 1.603 to 1.624 ns, spread 0.022, limit 0.1
    ok   SRAM clock pins among the sinks of clk: A_BIST_CLK 8, A_CLK 8 on 8 SRAMs
    ok   1777 top flops and SRAMs -0.053 to +0.011 ns from the mean tile flop at 2.837, limit 0.1
    clock_check: PASS
    utilization_check: PASS
    scan_shift: PASS qra_tile chains of 620, 621, 620, 621 flops; qra_top chains of 3720, 3726, 3720, 3726, 1761, 107 flops
    reset_xcheck: PASS no control output of the top or the tile unknown in reset or after it, in the RTL and the netlists
    tm2_spacing: PASS 0 TopMetal2 shapes in qra_tile, 0 TopMetal2 shapes in qra_top
    bist_faults: PASS

The SRAM fault run's predictions, each from a test of its own::

    stuck at 0, stuck at 1, transition 0 to 1, coupling in both orders,
    decoder in both orders, masked bit written: element, word and bank as
    predicted, each in its own bank, word and bit

The 16 drivers without parasitics are the 14 AHB input bits that the slave
does not read and two tie cells that drive nothing.

Figures
=======

The tile's GDS, DEF, netlist, SPEF, LEF and Liberty views are byte for byte
those of run 20. The top's GDS, DEF and netlist are those of the stopped try
on 35fa0db, whose layout files are the same. ``runs/signoff.csv`` is this
run's record.

===================  ==========  ==========  ==========
figure               tile, 20    top, 20     top, 22
===================  ==========  ==========  ==========
setup slack          0 (1)       +0.454 ns   +0.549 ns
hold slack           +0.100 ns   +0.154 ns   +0.154 ns
cells (top's own)    11,490      5,967       6,987
cell area (um2)      273,900     178,682     201,558
utilization          59.1%       52.1%       52.4%
wire length (um)     493,180     772,280     935,484
power (mW)           17.05       122.5       123.1
IR drop              0.123%      0.123%      0.122%
clk insertion        n/a         3.011 ns    3.159 ns
clk skew             0.180 ns    0.186 ns    0.199 ns
===================  ==========  ==========  ==========

(1) the lockup latches borrow time; the worst flop path has +0.122 ns in
the final stage's report.

With the memory test as the workload (``make power-bist``, our own run of
the sign-off's power and drop checks, outside the sign-off) the top draws
149.4 mW, of which the SRAMs 28.2 mW against 3.0 mW in the workload, and
the worst static drop is 1.39 mV (0.116%) on ``VSS``. Both runs count each
tile at its own workload run's 17.05 mW.

The top's power of runs 19 and 20 (123.9 and 122.5 mW on one layout)
differed because the top counts each tile at its own run's recorded power,
which moved from 17.27 to 17.05 mW between them (6 x 0.22 = 1.33 mW).

Hand-off
========

``make handoff`` gathered the 22 files of the integration notes' table and
their checksums into ``build/handoff`` in 14 s, from the views and
extractions that this run built.

Not run here
============

Density is not checked by sign-off's DRC (the block carries no fill; see
run 16). The floorplan check was run on the placed top (run 21), not on the
routed one, where it does not finish. CI (``.ci/run`` on a clean clone,
empty home) passed on 54c70f6 in 561 s.
