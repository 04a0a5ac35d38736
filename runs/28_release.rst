=========================================================
Run 28: release 1.3, make signoff from a clean clone
=========================================================

Commit bfecaac was cloned into an empty folder with an empty build folder,
and ``make signoff SIGNOFF_ARGS="--record -j 4"`` rebuilt the tile and the
top to GDS at the default of 4 threads, ran the sign-off command on the tile
and then on the top, the own checks and ``make power-bist``. Once the
tile's run had written its record, ``signoff run --release`` ran on the
tile. The top's figures were recorded first by a run of the groups that
give them (``--only bench,size,placement,routing,power,slack,constrained,
exceptions,goals --record``, in a folder of its own), and ``signoff run
--release`` on the top followed, beside the full record run, whose DRC
with the kit's extra rules takes most of its time. ``make handoff`` ran at
the end. The release commit differs from bfecaac only in documents and run
records.

CI (``.ci/run`` on a clean clone of bfecaac with an empty home) passed in
626 s, beside the release run.

The GDS, DEF and netlist of both levels have the same checksums as the
scratch build of run 27 at 4 threads (and at 8, whose layouts came out the
same).

Verdicts
========

``make signoff`` (with ``--record``)::

    SIGNOFF PASS qra_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, record
    SIGNOFF PASS qra_top: 31 passed; not applicable: frozen, rebuilt, record
    sign-off: every level and every own check passed

``signoff run --release``::

    SIGNOFF PASS qra_tile: 30 passed; not applicable: frozen, macros, rebuilt, levels
    SIGNOFF PASS qra_top: 32 passed; not applicable: frozen, rebuilt

Some lines of the top's release run::

    PASS  equiv        6 of 6 items passed, 77 s
    PASS  lvs          11 of 11 items passed, 665 s
    PASS  drc          3 of 3 items passed, 1139 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 1925 s
            note: survivor 8 (all): rtl/qra_feeder.sv:52: u_feeder.due is never reset
            note: survivor 21 (all): rtl/qra_tile.sv:340: g_tile[5].u_tile.sum_valid is never reset
            note: survivor 100 (control): rtl/qra_mbist.sv:443: u_mbist.finish stuck at 0 ...
    PASS  faults       11 of 11 items passed, 105 s
    PASS  record       18 of 18 items passed, 0 s

The tile's release run passed its 11 planted faults too, among them the
floorplan check's deleted cluster and spare flop put on a chain, and the
top's its spare input left open and split compute-reset synchronizer.

The top's record run, with the kit's extra DRC rules::

    PASS  drc          3 of 3 items passed, 4937 s
            note: black boxes, not checked inside: qra_tile (passed in .../signoff/qra_tile/report.json)

The whole release run took 6,823 s, from the clone to the hand-off.

Spare clusters
==============

From the spare stage's logs and the floorplan check on the routed levels:

========  ========  =====  ==========  ==================  ====================
level     clusters  cells  area (um2)  largest distance    spare flops
========  ========  =====  ==========  ==================  ====================
qra_tile  17        323    4,904       144.3 um (150)      34 on ``clk``
qra_top   50        950    14,424      230.8 um (250)      97 on ``clk``, 3 on
                                                           ``hclk``
========  ========  =====  ==========  ==================  ====================

The floorplan check on the routed levels, in ``make signoff``::

    ok   design: 17 spare clusters of 323 cells and 4904 um2
    ok   design: largest distance from a standard cell to a spare cluster 144.3 um (output4824 to spare_14), limit 150 um
    ok   design: 34 spare flops clocked (clk) and on no chain
    floorplan: 35 passed, 0 failed
    ok   design: 50 spare clusters of 950 cells and 14424 um2
    ok   design: largest distance from a standard cell to a spare cluster 230.8 um (_10427_ to spare_16), limit 250 um
    ok   design: 8 synchronizer wrappers, each first stage feeding only its second stage's D and SCD
    ok   design: 11 synchronizers, none split, started or ended by a chain
    ok   design: 100 spare flops clocked (clk, hclk) and on no chain
    floorplan: 44 passed, 0 failed

The pictures ``runs/qra_tile_final.png`` and ``runs/qra_top_final.png``
(``make pictures``) and the larger ``runs/qra_top_spares.png`` (the same
script at 1,200 pixels) show the clusters highlighted and numbered, drawn
from this build's layout.

Pins
====

Every pin of both levels stands on the layer and at the place that release
1.2's hand-off LEF gives it. ``scripts/compare_pins.py`` compared the
abstracts of release 1.2's hand-off (run 25) with this build's::

    $ scripts/compare_pins.py <release 1.2>/handoff/qra_tile.lef build/handoff/qra_tile.lef
    compare_pins: PASS qra_tile, 56 pins and 93 shapes on the same layers and places, size 490.56 x 971.46
    $ scripts/compare_pins.py <release 1.2>/handoff/qra_top.lef build/handoff/qra_top.lef
    compare_pins: PASS qra_top, 178 pins and 379 shapes on the same layers and places, size 4074.24 x 1640.52

The comparison was seen to fail once, on a copy of the top's abstract with
``irq`` moved by one site (0.48 um)::

    FAIL qra_top: pin irq differs: [('Metal4', 696.38, 0.0, 696.58, 0.72)] became [('Metal4', 696.86, 0.0, 697.06, 0.72)]
    compare_pins: FAIL qra_top, 1 differences in 178 pins

Figures against run 25
======================

Sign-off figures of the release runs, and the own checks' figures of this
run and of run 25 (release 1.2's tile, and its ECO level as the top):

============================  ====================  ====================  ====================  ====================
figure                        tile, run 25          tile, run 28          top, run 25           top, run 28
============================  ====================  ====================  ====================  ====================
setup, slow                   0 (latch borrow)      0 (latch borrow)      +0.549 ns             +0.201 ns
setup at the flops (flow)     +0.122 ns             +0.424 ns             +0.411 ns             +0.098 ns
hold, fast                    +0.100 ns             +0.109 ns             +0.154 ns             +0.152 ns
``hclk`` setup, hold          n/a                   n/a                   met                   +4.649, +0.166 ns
power (workload)              17.05 mW              17.24 mW              123.2 mW              126.4 mW
clock power                   not recorded          3.96 mW               not recorded          8.20 mW
static drop, worst rail       0.123%                0.117% (``VDD``)      0.122%                0.134% (``VSS``)
cell area                     273,900 um2           278,848 um2           203,039 um2           219,332 um2
utilization (own)             59.1%                 60.1%                 52.5%                 52.7%
wire length                   493,180 um            500,290 um            942,210 um            966,906 um
synthesized cells             11,695                11,695                7,594                 7,592
timed endpoints               10,278                10,278                10,755                10,755
``clk`` insertion             n/a                   n/a                   3.159 ns              3.149 ns
``clk`` skew                  0.180 ns              0.245 ns              0.199 ns              0.232 ns
``hclk`` insertion, skew      n/a                   n/a                   0.497, 0.017 ns       0.486, 0.010 ns
tile latency (own)            1.172 to 1.339 ns     1.251 to 1.449 ns     1.167 to 1.349 ns     1.245 to 1.460 ns
                                                                          in place              in place
top sinks from mean tile      n/a                   n/a                   within 0.1 ns         -0.046 to +0.049 ns
flop
chains                        620, 621, 620, 621    620, 621, 620, 621    ..., 1,761, 117       ..., 1,761, 117
update_cycles                 n/a                   n/a                   17,762                17,762
mutants, all and control      30 of 30, 20 of 20    30 of 30, 20 of 20    28 of 30, 19 of 20    28 of 30, 19 of 20
coverage, lines, branches     100%, 100%            100%, 100%            99.3%, 98.0%          99.3%, 98.0%
global routing, tracks over   not recorded          0                     6 (from scratch)      0
============================  ====================  ====================  ====================  ====================

The tile's setup at its flops rose and its hold held, while its clock tree
came out about 0.08 ns later with the 34 spare flops among its sinks (mean
1.348 ns from ``clk``). The top's setup fell from +0.549 to +0.201 ns: its
worst path is now the compute reset from its synchronizer to
``g_tile[5].rst_n``, about 3.5 mm east through some 30 repeaters that the
repairs strung along it; in run 25 the worst path had +0.549 ns. The power rose by
3.2 mW, most of it in the clock tree, which now also reaches the spare
flops in the empty strips north and south of the tile row.

The own checks in ``make signoff``, on the sign-off's netlists and
extraction::

    flat_timing: PASS
    model_check: PASS largest difference -0.028 ns, derate on the tile clock path up to 68 ps at slow
    ok   clk insertion 3.149 ns at g_tile[1].u_tile/out_data[14]$_DFF_P_, limit 4.6
    ok   clk skew 0.232 ns over 16970 flops and SRAMs (g_tile[3].u_tile/spare_10_flop1 2.725 to g_tile[1].u_tile/out_data[14]$_DFF_P_ 2.957), limit 0.7
    ok   hclk skew 0.010 ns over 120 flops and SRAMs (spare_7_flop0 0.444 to u_ahb.cycles[9]$_DFFE_PN0P_ 0.455), limit 0.7
    ok   1874 top flops and SRAMs -0.046 to +0.049 ns from the mean tile flop at 2.824, limit 0.1
    clock_check: PASS
    utilization_check: PASS
    scan_shift: PASS qra_tile chains of 620, 621, 620, 621 flops; qra_top chains of 3720, 3726, 3720, 3726, 1761, 117 flops
    reset_xcheck: PASS no control output of the top or the tile unknown in reset or after it, in the RTL and the netlists
    tm2_spacing: PASS 0 TopMetal2 shapes in qra_tile, 0 TopMetal2 shapes in qra_top
    bist_faults: PASS

``make power-bist`` passed the power and drop checks with the memory test
as the workload: 143.7 mW, of which the SRAMs 19.7 mW, and 1.65 mV
(0.138%) on ``VSS``. Its window (154 to 195 us) was set on release 1.1's
bench; since release 1.2's bench changes the test runs from 161.9 to
204.2 us (edges 21,587 to 27,223 of run ``sizes``), so the window begins
8 us early and misses the test's last 9 us, and these figures understate
the test (release 1.1's top: 149.4 mW, SRAMs 28.2 mW).

``make port-arcs`` on the hand-off gave a smallest port margin of
+0.91 ns (``prior_ready``), and the integration notes carry its table.

The rows of ``qra_top_interrupt`` left ``runs/signoff.csv``, since that
level is no longer built on main; run 25 keeps its figures.

What was not run or is weak
===========================

The sign-off command's figures come from its own extraction. The flow's
setup at the flops is the layout tool's figure. The kit's extra DRC rules
ran only in the record run, as in every release. Fill was not placed, and
its cost was not measured again. The floorplan check does not check that
spare gate outputs stay open, or that every tie cell of a cluster drives
something. The memory test's power and drop were measured in a stale
window (above).
