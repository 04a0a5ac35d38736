=========================================================
Run 32: release 1.4, make signoff from a clean clone
=========================================================

Commit f27c45a was cloned into an empty folder with an empty build folder,
and ``make signoff SIGNOFF_ARGS="--record -j 4"`` rebuilt the tile, release
1.3's top and the ECO level ``qra_top_error_irq`` to GDS at the default of
4 threads, ran the sign-off command on the tile and then on the two tops
side by side, the own checks and ``make power-bist`` on both tops, and
``make gds-layers``. Once the tile's run had written its record,
``signoff run --release`` ran on the tile. Each top's figures were recorded
first by a run of the groups that give them (``--only
bench,size,placement,routing,power,slack,constrained,exceptions,goals,frozen
--record -j 3``, in a folder of its own), and ``signoff run --release``
followed on each, beside the full record runs, whose DRC with the kit's
extra rules takes most of their time. ``make handoff``, ``make port-arcs``
and ``make pictures`` ran at the end. The release commit differs from
f27c45a only in documents and run records.

The rebuilt files equal those of runs 28, 30 and 31 (MD5, first 12
digits)::

    242fe4c548e0  qra_top/10_final.def           (run 28)
    f1ea7556d3b7  qra_top/10_final.gds           (run 28)
    c5f631d18482  qra_tile/10_final.gds          (run 28)
    1a67e93b0de1  qra_top_error_irq/10_final.def (runs 30 and 31)
    95bf5b0b8582  qra_top_error_irq/10_final.v
    83d42b6401eb  qra_top_error_irq/10_final.gds
    bb71addc2564  qra_top_error_irq/10_final_slow.spef
    b883dbd0acea  qra_top_error_irq/synth/qra_top.v

Verdicts
========

``make signoff`` (with ``--record``)::

    SIGNOFF PASS qra_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, record
    SIGNOFF PASS qra_top: 31 passed; not applicable: frozen, rebuilt, record
    SIGNOFF PASS qra_top_error_irq: 32 passed; not applicable: rebuilt, record
    sign-off: every level and every own check passed

``signoff run --release``::

    SIGNOFF PASS qra_tile: 30 passed; not applicable: frozen, macros, rebuilt, levels
    SIGNOFF PASS qra_top: 32 passed; not applicable: frozen, rebuilt
    SIGNOFF PASS qra_top_error_irq: 33 passed; not applicable: rebuilt

Some lines of the ECO level's release run::

    PASS  frozen       6 of 6 items passed, 759 s
    PASS  equiv        6 of 6 items passed, 186 s
    PASS  rtl          6 of 6 items passed, 825 s
    PASS  gatesim      24 of 24 items passed, 1826 s
    PASS  lvs          11 of 11 items passed, 1799 s
    PASS  drc          3 of 3 items passed, 1538 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 2425 s
            note: survivor 8 (all): .../qra_top_error_irq/src/rtl/qra_feeder.sv:52: u_feeder.due is never reset
            note: survivor 21 (all): .../qra_top_error_irq/src/rtl/qra_tile.sv:340: g_tile[5].u_tile.sum_valid is never reset
            note: survivor 100 (control): .../qra_top_error_irq/src/rtl/qra_mbist.sv:443: u_mbist.finish stuck at 0 ...
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       16 of 16 items passed, 177 s
    PASS  record       18 of 18 items passed, 0 s

Its goals: cells added, removed, resized and moved 0 each, nets routed
again 47 (at most 47), update_cycles 17,762 and the die area. The ECO
level's record run, with the kit's extra DRC rules::

    PASS  drc          3 of 3 items passed, 5610 s
            note: black boxes, not checked inside: qra_tile (passed in .../signoff/qra_tile/report.json)

and release 1.3's top's::

    PASS  drc          3 of 3 items passed, 6693 s

The tile's release run passed its 11 planted faults, release 1.3's top its
11 and the ECO level its 16. The whole release run took 9,100 s, from the
clone to the pictures; the two record runs of the tops, side by side with
the release runs, took most of it.

Own checks
==========

``make signoff`` ran every own check on release 1.3's top and on the ECO
level, on the sign-off's netlists and extraction. On the ECO level::

    flat_timing: PASS
    model_check: PASS largest difference -0.028 ns, derate on the tile clock path up to 68 ps at slow
    ok   clk insertion 3.149 ns at g_tile[1].u_tile/out_data[14]$_DFF_P_, limit 4.6
    ok   clk skew 0.232 ns over 16970 flops and SRAMs (g_tile[3].u_tile/spare_10_flop1 2.725 to g_tile[1].u_tile/out_data[14]$_DFF_P_ 2.957), limit 0.7
    ok   hclk insertion 0.487 ns at u_ahb.cycles[9]$_DFFE_PN0P_, limit 4.6
    ok   hclk skew 0.010 ns over 120 flops and SRAMs (spare_7_flop0 0.446 to u_ahb.cycles[9]$_DFFE_PN0P_ 0.456), limit 0.7
    ok   1874 top flops and SRAMs -0.046 to +0.049 ns from the mean tile flop at 2.824, limit 0.1
    clock_check: PASS
    utilization_check: PASS (qra_top_error_irq 52.7%)
    scan_shift: PASS qra_tile chains of 620, 621, 620, 621 flops; qra_top_error_irq chains of 3720, 3726, 3720, 3726, 1761, 119 flops
    reset_xcheck: PASS no control output of the top or the tile unknown in reset or after it, in the RTL and the netlists
    tm2_spacing: PASS 0 TopMetal2 shapes in qra_tile, 0 TopMetal2 shapes in qra_top
    bist_faults: PASS
    ok   design: 16 spare cells in use (inv 3, nand 4, nor 1, aoi 3, mux 2, buf 1, flop 2), 2 flops planned, and 684 left (...)
    ok   design: every input of the 16 spare cells in use on logic
    ok   design: 2 spare flops in use on chain 5 (spare_7_flop0 at 34, spare_16_flop1 at 35 of 119)
    floorplan: 47 passed, 0 failed
    own checks of qra_top_error_irq: all passed

Release 1.3's top read the same clock figures but ``hclk`` insertion 0.486
ns (skew 0.010 ns, from ``spare_7_flop0`` at 0.444 ns), chain 5 at 117, and
its floorplan check 45 of 45. So the ECO moved the ``hclk`` leaves of the
used flops by 1 to 2 ps and nothing of ``clk``.

``make power-bist`` with the memory test as the workload (163 to 203 us of
run ``sizes``): release 1.3's top 152.78 mW, 1.671 mV (0.139%); the ECO
level 152.78 mW, 1.671 mV (0.139%), of which the SRAMs 28.2 mW in both.

Masks
=====

``make gds-layers``: 9 of 36 layers differ, Metal1, Via1, Metal2, Via2,
Metal3, Via3, Metal4, Via4 and Metal5, with the same shape counts and XOR
areas as in run 31; every device layer, the contacts, TopVia1, TopMetal1
and the pin and label layers are release 1.3's.

Figures against run 28
======================

Sign-off figures of the release runs (``runs/signoff.csv`` and the release
reports), and the own checks of this run:

============================  ====================  ====================  ====================
figure                        top, run 28           top, run 32           ECO level, run 32
============================  ====================  ====================  ====================
setup, slow                   +0.2009 ns            +0.2009 ns            +0.2008 ns
hold, fast                    +0.1524 ns            +0.1524 ns            +0.1524 ns
``hclk`` setup, hold (1)      n/a                   +4.475, +0.148 ns     +3.459, +0.148 ns
power (workload)              126.42 mW             126.42 mW             126.43 mW
clock power                   8.20 mW               8.20 mW               8.20 mW
static drop, worst rail       0.134% (``VSS``)      0.134%                0.134%
memory test power, drop       152.8 mW, 0.139%      152.8 mW, 0.139%      152.8 mW, 0.139%
                              (run 29)
cell area                     219,332 um2           219,332 um2           219,332 um2
wire length                   966,906 um            966,906 um            974,165 um
synthesized cells             7,592                 7,592                 7,584 (patched RTL)
registers                     1,878                 1,878                 1,880
timed endpoints               10,755                10,755                10,765
cells added, removed,         n/a                   n/a                   0, 0, 0, 0
resized, moved
nets routed again             n/a                   n/a                   47 (at most 47)
``clk`` insertion, skew       3.149, 0.232 ns       3.149, 0.232 ns       3.149, 0.232 ns
``hclk`` insertion, skew      0.486, 0.010 ns       0.486, 0.010 ns       0.487, 0.010 ns
chain 5                       117                   117                   119
mutants, all and control      28 of 30, 19 of 20    28 of 30, 19 of 20    28 of 30, 19 of 20
coverage, lines, branches     99.3%, 98.0%          99.3%, 98.0%          99.3%, 98.0%
bench time (sign-off count)   not recorded          39.1 s                38.3 s
port arcs, smallest margin    +0.91 ns              n/a                   +0.91 ns
============================  ====================  ====================  ====================

(1) worst path to an ``hclk`` register or port, by the layout tool's timer
on each level's final database and extraction, not by the sign-off; the
ECO level's is the new read of ``ahb_hrdata[3]`` through the spares.

The tile's figures are those of run 28: setup at its flops +0.424 ns
(sign-off 0, the lockup latches borrowing), hold +0.109 ns, 17.24 mW,
0.117% of drop, 278,848 um2.

Hand-off
========

``make handoff`` gathered release 1.3's tile and the ECO level's top under
``qra_top``. ``make port-arcs`` on its views gave the integration notes'
table: the worst read-data arc is now ``ahb_hrdata[3]`` (4.65 ns, margin
+4.00 ns) and the worst AHB input ``ahb_hwdata[0]`` (3.29 ns of setup,
margin +4.46 ns), whose path runs through ``start_accept``'s NAND3B, now
loaded by a 200 um wire to ``spare_7_inv1``, and the spares to
``spare_7_flop0``; every other group is as in release 1.3. ``make
pictures`` drew ``runs/qra_top_final.png`` from the ECO level and
``runs/qra_top_error_irq_region.png``. The region picture was drawn again
from this run's DEF after the release, with the filler cells hidden so that
the slave's logic shows between the three clusters (the picture script of
the commit after the release).
