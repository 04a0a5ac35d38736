====================================================
Run 35: release 1.5, make signoff from a clean clone
====================================================

The release run was tried twice. The first, from a clean clone of
9fd3f0a, failed at the tile's planted faults: the fault that scales the
tile's capacitance by 1.5 no longer made flat timing fail::

    FAIL  faults       10 of 11 items passed, 72 s
            fail flat_timing_tile_capacitance: the command exited with 0 and did not print 'flat_timing: FAIL func setup at slow'

With the tile scaled, flat timing read 0.000 ns at the tile's lockup
latches, which borrow time, and no negative slack anywhere. In release 1.4
the plant failed on the top's compute reset string, whose +0.201 ns it
took away; the reset now starts in the middle at +0.455 ns, which the
plant no longer reaches. By 2 it fails at -0.655 ns, at a tile's
``element_b[0]`` (and by 3 at -3.164 ns), so the plant went to 2 in
commit 76d70e1, and the first run was stopped.

The second run cloned 76d70e1 into an empty folder with an empty build
folder, and ``make signoff SIGNOFF_ARGS="--record -j 4"`` rebuilt the tile
and the top to GDS at the default of 4 threads, ran the sign-off command on
the tile and then on the top, the own checks, ``make power-bist``, ``make
power-idle`` and ``make fill-cost``. Once the tile's record run had passed,
``signoff run --release`` ran on the tile and on the top side by side with
the top's record run, each in a folder of its own (``--out
build/release/LEVEL``), since the record run's DRC with the kit's extra
rules takes most of its time. ``make handoff``, ``make port-arcs`` and
``make pictures`` ran beside them. The release commit differs from
76d70e1 only in documents and run records.

The rebuilt tile equals release 1.4's hand-off (run 32) in all eleven of
its files, and the top equals run 34's layout (MD5, first 12 digits)::

    c5f631d18482  qra_tile.gds (run 32)
    257bd4f65f58  qra_top/10_final.def (run 34)
    941a8976e676  qra_top/10_final.gds (run 34)
    37a54905d1d7  qra_top/10_final.v (run 34)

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

    PASS  drc          3 of 3 items passed, 5220 s       (record run, with the kit's extra rules)
    PASS  drc          3 of 3 items passed, 802 s        (release run, main rules)
    PASS  mutants      2 of 2 items passed, 1735 s
            note: survivor 8 (all): rtl/qra_feeder.sv:55: u_feeder.due is never reset
            note: survivor 16 (all): rtl/qra_reset_sync.sv:21: g_tile[0].u_tile.test_mode stuck at 1 at pin S of u_compute_reset_hclk.u_bypass
            note: survivor 18 (all): rtl/qra_wake.sv:127: bit 0 of the value after 'end else if (request || work_busy) begin' stuck at 1, in the logic of u_wake.tail_count
            note: survivor 102 (control): rtl/qra_mbist.sv:397: u_mbist.finish stuck at 0 as the condition of 'end else if (finish) begin', in the logic of u_mbist.result_valid
    PASS  faults       19 of 19 items passed, 150 s
    PASS  record       18 of 18 items passed, 0 s

Survivor 18 holds the run gate open for good, which no port shows; the
clock stop's bench kills it when it watches ``clk_run`` (``make
wake-bench``), which the sign-off's mutants cannot build. Own checks, from
``make signoff``::

    model_check: PASS largest difference -0.027 ns, derate on the tile clock path up to 68 ps at slow
    ok   clk insertion 3.830 ns at g_tile[3].u_tile/out_data[14]$_DFF_P_, limit 4.6
    ok   clk skew 0.230 ns over 16979 flops and SRAMs (...), limit 0.7
    ok   run gate u_run_gate.u_cell clock pin at 0.783 ns (late 0.831), no sink, with 18 flops ahead of it and 18 flops of the wake set
    ok   wake set of 18 flops at 3.510 to 3.513 ns, +0.043 to +0.046 ns from the mean tile flop (...), limit 0.1
    ok   design: 101 spare flops clocked behind the run gate and none on the wake branch
    scan_shift: PASS qra_tile chains of 620, 621, 620, 621 flops; qra_top chains of 3720, 3726, 3720, 3726, 1766, 119 flops
    wake_bench: PASS
    floorplan: 50 passed, 0 failed
    fill tolerance: no setup endpoint below zero with fill

The own checks here read the sign-off run's extraction, where run 34 read
the flow's, so the clock and model figures differ from run 34's by a few
picoseconds (insertion 3.830 against 3.856 ns, model check 27 against 3 ps).

Figures against release 1.4
===========================

=====================================  ================  ================
figure                                 release 1.4       release 1.5
                                       (runs 32 and 33)  (run 35)
=====================================  ================  ================
setup, top (sign-off)                  +0.201 ns         +0.455 ns
hold, top (sign-off)                   +0.152 ns         +0.158 ns
``clk`` insertion, skew                3.149, 0.232 ns   3.830, 0.230 ns
``hclk`` insertion, skew               0.487, 0.010 ns   0.515, 0.009 ns
mean ``clk`` arrival at port           2.84 ns           3.48 ns
registers, slow
model check                            -28 ps            -27 ps
idle power, 25 us                      30.53 mW          1.015 mW
workload power                         126.4 mW          126.0 mW
memory test power                      152.8 mW          152.4 mW
static drop, worst rail                0.134%            0.169%
fill, worst setup at the top           not measured      +0.074 ns
synthesized cells of the top           7,032             7,118
spare clusters, top                    50 (16 used)      52 (none used)
mutants                                28/30, 19/20      27/30, 19/20
coverage, lines and branches           99.3%, 98.0%      99.3%, 98.0%
=====================================  ================  ================

The smallest port margin is +0.98 ns at ``prior_ready`` (``make
port-arcs``, the same table as run 34's). Not run: ``make fill-density``,
the density deck on the filled GDS, which is outside ``make signoff``.
