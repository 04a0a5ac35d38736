=========================================================
Run 26: the interrupt folded, and the spare-cell trial
=========================================================

Release 1.3 rebuilds both levels from main with the completion interrupt in
the RTL and spare clusters in the layout (specification, "Spare cells").
This run shows that the folded sources are release 1.2's patched copies,
and tries the first version of the spare stage on release 1.2's placed tile
under the sign-off's logic and timing checks.

The fold
--------

Release 1.2's ``make eco-source`` was run in a clean checkout of e03bfe6
(release 1.2) into a scratch build folder, and its output compared with
main at b5af3d0, the commit that folds the patches::

    $ make eco-source BUILD_ROOT=/tmp/rel12src-build
    eco_source: 3 patches applied in /tmp/rel12src-build/qra_top_interrupt/src
    $ diff -r .../qra_top_interrupt/src/rtl rtl && echo "rtl equal"
    rtl equal
    $ diff -r .../qra_top_interrupt/src/tb tb && echo "tb equal"
    tb equal

The ECO level's constraints were the top's with the ``irq`` lines appended.
On main the same two lines and their comment stand in the AHB section of
``constraints/qra_top.sdc``; ``diff`` shows only that move. The ``irq``
budget of the sign-off configuration is the ECO level's entry, word for
word.

The trial
---------

The tile was built from main at 8eb042d, whose RTL of the tile is release
1.2's. Its globally placed DEF (``4_gpl.def``) is release 1.2's byte for
byte (MD5 b854e203a40e9cd38ccb558dbdd3b27c in both builds), so the spare
stage ran on release 1.2's placed tile. It printed::

    spare keep-out of in_*: -10.0 455.7 203.1 695.2
    spare keep-out of out_*: 439.2 422.4 500.6 527.2
    spare_sites: 18 clusters, 1 dropped as unnecessary, 0 cells out of reach
    spare cells: 18 clusters, 342 cells, 5193 um2, limit 150 um, sites 55 by 3 rows

The first build of that commit showed one fault of the script: the spare
flops' clock pins were left open, because the script took only pins of
signal use and the flop's CLK is a clock pin in the kit's LEF. The stage now
connects CLK and stops with an error if a spare flop has no clock net. The
tile was then laid out to GDS (2,526 clock sinks in the tree builder's log,
2,482 functional flops and 36 spare flops and 8 latches), and the sign-off
command ran the seven checks of the plan on it::

    $ signoff run signoff/qra_tile.toml --only structure,equiv,rtl,gatesim,constrained,electrical,clocks -j 4 --out ...
    PASS  structure    7 of 7 items passed, 12 s
            note: latches that are listed: 8
    PASS  equiv        5 of 5 items passed, 21 s
    PASS  gatesim      16 of 16 items passed, 90 s
    PASS  electrical   19 of 19 items passed, 105 s
    PASS  rtl          5 of 5 items passed, 137 s
    PASS  constrained  19 of 19 items passed, 138 s
    PASS  clocks       10 of 10 items passed, 138 s
    SIGNOFF PARTIAL qra_tile (not signed off): 7 passed; not run: ...

The command took the clusters as they are: the open gate outputs, the tied
inputs and the spare flops with constant data raised no structure item, the
equivalence and RTL checks matched the functional registers without an
entry for the spare flops, and ``constrained`` found every spare flop
clocked. No configuration entry and no pending row was needed. The project's
equivalence run of the stitched tile (``make eq``) also proved it equal to
the RTL with the spares in.

Tile figures of the trial build against release 1.2 (the flow's own final
report, not the sign-off's):

======================================  ===============  ===============
figure                                  release 1.2      trial
======================================  ===============  ===============
utilization                             59%              60%
setup slack at the flops (slow)         +0.122 ns        +0.340 ns
hold slack (fast)                       +0.051 ns        +0.027 ns
clock arrival at the flops (slow)       1.182-1.349 ns   1.171-1.332 ns
======================================  ===============  ===============

What was not run
----------------

The trial ran no DRC, LVS, slack, power or mutant check. The floorplan
check's spare items were not written yet. The top was not part of the trial.
