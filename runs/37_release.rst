=======================================================
Run 37: release 1.5.1, make signoff from a clean clone
=======================================================

The release run was tried three times.

The first, from a clean clone of b516446, was spoiled: while its top was
being judged, ``make handoff`` ran in the same clone with ``THREADS=2``. Each stage's stamp holds its command line, thread count
included, so the hand-off re-ran every stage of the tile and of the top
below the final one and rewrote their files while the sign-off command read
them. Every rewritten file came out with the same MD5 sum as before (the
tile's netlist, DEF, SPEF, LEF and Liberty views, the top's synthesized
netlist and ``9_1_eco.odb``), and the hand-off was stopped before the top's
final stage, but the run was not taken as a release run. Its
``signoff run --release`` of the top, started beside it, showed the only
real fault::

    ERROR faults       19 of 20 items passed, 252 s
            error bist_faults_results_never_loaded: patch exited with 1: 1 out of 1 hunk FAILED

The planted fault's patch still named the reset branch that the BIST
controller's result registers lost in the mend. It was rebuilt for the new
block in commit 24fbd35 (the fault still fails ``make bist-faults``, now
with FAIL and the bank bits unknown). A second clean run from b516446 had
been started as a check on the first; it was stopped, since it would fail
the same fault. Release 1.4's change in metal then went back into the tree,
outside the build (commit 52a1076).

The third run cloned 52a1076 into an empty folder with an empty build
folder, and ``make signoff SIGNOFF_ARGS="--record -j 4"`` rebuilt the tile
and the top to GDS at 4 threads, ran the sign-off command on the tile and
then on the top, the own checks, ``make power-bist``, ``make power-idle``
and ``make fill-cost``. Once the tile's record run had passed, ``signoff run
--release`` ran on the tile, and on the top after a run of the figure
groups with ``--record`` (``--out build/figures_qra_top``), each in a folder
of its own, beside the top's record run. ``make handoff`` (at 4 threads),
``make port-arcs`` and ``make pictures`` ran beside them. The release commit
differs from 52a1076 only in documents and run records.

The rebuilt tile equals release 1.5's (MD5, first 12 digits), and the top
equals run 36's layout::

    c5f631d18482  qra_tile.gds (runs 32 and 35)
    e2c8b101d5a6  qra_top/10_final.def (run 36)
    a14d258f545e  qra_top/10_final.gds (run 36)
    728e09caa35f  qra_top/10_final.v

Verdicts
========

``make signoff`` (with ``--record``)::

    SIGNOFF PASS qra_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, record
    SIGNOFF PASS qra_top: 31 passed; not applicable: frozen, rebuilt, record
    sign-off: every level and every own check passed

``signoff run --release``::

    SIGNOFF PASS qra_tile: 30 passed; not applicable: frozen, macros, rebuilt, levels
    SIGNOFF PASS qra_top: 32 passed; not applicable: frozen, rebuilt

Some lines of the top's runs::

    PASS  drc          3 of 3 items passed, 7626 s       (record run, with the kit's extra rules)
    PASS  drc          3 of 3 items passed, 1298 s       (release run, main rules)
    PASS  crossings    9 of 9 items passed, 145 s
    PASS  mutants      2 of 2 items passed, 2034 s       (release run)
            note: survivor 8 (all): rtl/qra_feeder.sv:55: u_feeder.due is never reset
            note: survivor 16 (all): rtl/qra_reset_sync.sv:21: g_tile[0].u_tile.test_mode stuck at 1 at pin S of u_compute_reset_hclk.u_bypass
            note: survivor 18 (all): rtl/qra_wake.sv:143: bit 0 of the value after 'end else if (request || work_busy) begin' stuck at 1, in the logic of u_wake.tail_count
    PASS  faults       20 of 20 items passed, 286 s
    PASS  record       18 of 18 items passed, 0 s
    ir: drop/VDD 0.19067 % (at most 1), 2.29 mV; drop/VSS 0.16592 %, 1.99 mV

At a release the sign-off counts only the design's own bench for mutants
and coverage, so release 1.5's survivor 16 (the ``hclk`` reset
synchronizer's bypass held on) survives there, while the reset edge bench
kills it when extra benches count (run 36). Own checks, from ``make
signoff``::

    flat_timing: PASS
    model_check: PASS largest difference -0.029 ns, derate on the tile clock path up to 68 ps at slow
    ok   clk insertion 3.901 ns at g_tile[0].u_tile/out_data[14]$_DFF_P_, limit 4.6
    ok   clk skew 0.240 ns over 16975 flops and SRAMs (...), limit 0.7
    ok   hclk insertion 0.570 ns at u_ahb.sizes[18]$_DFFE_PN0P_, limit 4.6
    ok   run gate u_run_gate.u_cell clock pin at 0.782 ns (late 0.829), no sink, with 19 flops ahead of it and 19 flops of the wake set
    scan_shift: PASS qra_tile chains of 620, 621, 620, 621 flops; qra_top chains of 3720, 3726, 3720, 3726, 1767, 138 flops
    reset_xcheck: PASS no control output of the top or the tile unknown in reset or after it, in the RTL and the netlists
    wake_bench: PASS
    reset_cross: rst_n_update_end passed (rst_n_update_end with skew seen: 0 of 271 offsets failed)
    reset_cross: hresetn_waiting_update passed (hresetn_waiting_update with skew seen: 0 of 236 offsets failed)
    reset_cross: PASS
    floorplan: 50 passed, 0 failed
    power of memory test (make power-bist): 152.97 mW, drop/VDD 0.19225 %, 2.31 mV
    idle (make power-idle): 1.127 mW over 25000 ns
    fill tolerance: no setup endpoint below zero with fill (top worst 0.272 ns bare, 0.120 ns filled)

The own checks and the power and fill runs ran in ``make signoff`` after the
top's record run; the same targets also ran on a copy of the release run's
build folder while the record run's DRC went on, with the same results.

Figures against release 1.5 (run 35)
====================================

===============================  ===============  ===============
figure                           release 1.5      release 1.5.1
===============================  ===============  ===============
setup, top (slow, OCV)           +0.455 ns        +0.522 ns
hold, top (fast)                 +0.158 ns        +0.157 ns
cells, sign-off count            7,628            7,689
logic cells                      7,118            7,175
design area                      3,475,101 um2    3,477,333 um2
workload power                   126.0 mW         126.5 mW
idle power                       1.015 mW         1.127 mW
memory test power                152.4 mW         153.0 mW
static drop, workload            0.169%           0.191%
fill, top's worst endpoint       +0.074 ns        +0.120 ns
clk insertion, skew              3.830, 0.230 ns  3.901, 0.240 ns
smallest port margin             +0.98 ns         +0.69 ns (prior_ready)
model check                      27 ps            29 ps
mutants at a release             27 of 30, 19/20  27 of 30, 20/20
coverage (lines, branches)       99.3%, 98.0%     99.3%, 97.8%
spare clusters, reach            52, 240.8 um     50, 243.2 um
scan chains 4 and 5              1,766 and 119    1,767 and 138
===============================  ===============  ===============

Not checked
===========

The reset crossing bench runs on the RTL only. The case of ``clk`` stopped
when ``rst_n`` rises, ``rst_n`` within two ``hclk`` edges of ``hresetn``'s
release, and a START whose data phase ends as ``hresetn`` falls are stated
in the documents and covered by no bench.
