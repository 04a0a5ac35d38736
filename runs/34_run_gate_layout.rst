======================================================
Run 34: the run gate and the wake set in the top's layout
======================================================

Release 1.5 stops the compute clock between updates. The run gate
``u_run_gate`` and the wake set ``u_wake`` were laid out for the first time
on main as it stood after the RTL, flow and own-check commits (the layout
commits 7ab642c and 5304a7c), with the tile rebuilt unchanged and the top
built from synthesis to GDS at 4 threads. This run decided the floorplan
and the trunk: it was judged at the clock stage and after routing, and the
same layout is what the release run rebuilds.

The fold
========

Release 1.4's RTL patch was applied to ``rtl/`` and its two bench patches to
``tb/`` (commit c64ffd3). Both folders then equal the patched copies that
release 1.4's ``make eco-source`` writes (``diff -r`` of each against
``build/qra_top_error_irq/src`` of a release 1.4 build printed nothing),
and every file of ``tb/`` equals the locked bench.

The tile
========

The tile's RTL and scripts are release 1.4's, and the rebuilt tile's GDS,
netlist, LEF, three Liberty views and three SPEF files have the checksums
of release 1.4's hand-off (run 32). A first rebuild did not: the flow's new
query for a run gate took the first clock gate on the tile's own ``clk``
net for one, and the tile's spare flops moved behind it (GDS checksum
e8ba298d against c5f631d1). Only a clock that the settings list in
``run_gate_clocks`` has a run gate now, and the tile came out equal again.

Floorplan
=========

The wake region is exclusive, 95 um wide and 8 rows high, above the return
path's band at the middle of the north strip::

    region wake: 47 cells, 1439 um2, 1989.60 1345.68 2084.64 1375.92
    group wake: 49 cells

It holds the gate, the 18 flops of ``qra_wake`` and the gates that feed only
them. The gate's clock pin ended at x = 1,996 um. The top has 52 spare
clusters (50 in release 1.4), and all 101 ``clk`` spare flops are behind the
gate.

Clock tree
==========

The feed runs from the port at x = 3,603 um through five ``buf_16`` to the
gate. ``clock_run_root`` behind the gate drives the groups of the top's
sinks and a run of two buffers east to the tiles' root at the tile row's
middle (x = 2,518 um), as in release 1.4. The wake group hangs on the feed
ahead of the gate and is balanced with the others, with four delay cells
and a buffer at its root. At the clock stage (placement parasitics)::

    clk sinks: run gate u_run_gate.u_cell, 18 flops of the wake set, 6 tiles and 1742 flops, SRAMs and clock gates of the top behind the gate
    tile clock pins at 2.220 to 2.268 ns, tile flops at 3.592 ns, tiles' root sg13g2_buf_4
    group wake: 18 sinks at -0.012 to -0.008 ns from the tile flops, driver sg13g2_buf_2

After routing, on the flow's extraction::

    tile clock pins at 2.136 to 2.157 ns, tile flops at 3.494 ns, tiles' root sg13g2_buf_4
    group west_south: 799 sinks at -0.036 to +0.045 ns from the tile flops, driver sg13g2_dlygate4sd1_1
    group strip_west: 51 sinks at -0.072 to -0.040 ns from the tile flops, driver sg13g2_dlygate4sd2_1
    group wake: 18 sinks at +0.028 to +0.031 ns from the tile flops, driver sg13g2_buf_16

The feed passes over the tile row's middle on its way west and the trunk
comes back east from the gate, about 520 um each way, so the tile pins are
0.65 ns later than in release 1.4 and the insertion grew by 0.7 ns. It is
still 0.74 ns inside the limit.

=====================================  ============  ============
own clock check, slow corner           release 1.4   this run
=====================================  ============  ============
``clk`` insertion                      3.149 ns      3.856 ns
``clk`` skew                           0.232 ns      0.239 ns
tile clock pins                        1.48-1.50 ns  2.136-2.157 ns
top flops and SRAMs from the mean      -0.05/+0.05   -0.064/+0.053
tile flop                              ns            ns
run gate's clock pin                   none          0.790 ns
wake set from the mean tile flop       none          +0.036/+0.039
=====================================  ============  ============

Timing and checks
=================

Global routing ended with no edge over, and its tightest area, in the gap
between the SRAM columns, is 108% of what detailed routing can fill (115%
in release 1.4). Setup read +0.355 ns on the global routes. Detailed
routing left no violation and no antenna. The sign-off command ran on the
top without the bench, coverage, mutants, DRC and LVS (23 checks, all
passed), and the tile's full run passed::

    figures: synth_cells=7628 ... power_mw=22.555 period_ns=7.5 setup_slack_ns=0.45526 hold_slack_ns=0.15806

The power figure there counts no tile, because the tile's run had not
finished; the power check alone, run again after it, read 126.0 mW. The
worst setup path is now the compute reset from the wake set to tile 5's
``rst_n``, at +0.455 ns against +0.201 ns for the compute reset string in
release 1.4. The flow's timer gives the gate's clock gating check +2.94 ns
and the ``mbist_start`` first stage +3.33 ns.

The own checks, run on this layout: clock check, floorplan check (50 of 50
items, the wake items among them), scan shift (chains 3720, 3726, 3720,
3726, 1766 and 119 flops) and the reset check passed. The seven planted
faults of the new items failed their checks as they should.

Power and fill
==============

=================================  ============  ============
figure                             release 1.4   this run
=================================  ============  ============
idle, 25 us (``make power-idle``)  30.53 mW      1.015 mW
workload (sign-off's power check)  126.4 mW      126.0 mW
fill, worst setup at the top       not run       +0.074 ns
fill, worst setup in the tile      not run       0.000 ns (1)
=================================  ============  ============

(1) The tile's lockup latches borrow time and read zero with and without
fill. Its worst flop endpoint goes from +0.032 to +0.017 ns.

Idle power splits into the clock tree still running (0.531 mW: the feed,
the wake branch and the ``hclk`` tree), the slave's registers (0.338 mW),
the wake set (0.105 mW) and leakage. Release 1.4's figure is run 33. With
fill, the top's worst setup endpoint is the compute reset at tile 5's
``rst_n`` (+0.367 ns bare, +0.074 ns filled), and the largest single loss
is 0.43 ns at ``scan_out[5]``. ``make fill-cost`` passes at both levels.

No closure round followed: this first layout met every target that it was
judged on, with no ECO on the routed database (the flow's ECO stage found
nothing to mend), so it is also the layout that the release rebuilds.

Not run here: the benches, coverage and mutants with the new cases, DRC
and LVS of the top. The release run covers them.
