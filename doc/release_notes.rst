======================
QR array release notes
======================

Each release is a commit on main, named in the README and below, and is
rebuilt from that commit alone by ``make signoff`` and ``make handoff``.
Release 1.5.1 hands over release 1.3's tile and a new spin of the top.

Release 1.5.1
=============

Release 1.5.1 is commit aea31bf on main. It mends the reset crossings of
release 1.5. Either reset could clear the two flops of an edge detector
some picoseconds apart, and an edge of the other clock inside that skew
took the pulse: ``rst_n`` alone could
set DONE, UPDATE and ``CYCLES`` or BIST, and ``hresetn`` alone could start
an update or a memory test that nobody wrote. Nothing else changes at the
ports, and every acceptance edge of the locked bench is kept
(specification, "Resets at the crossings").

Changes against 1.5
  - The slave's synchronizers, previous samples, pending flags and BIST
    result fields are cleared by ``hresetn`` alone, and ``compute_held``
    registers the slave's copy of the compute reset once. While it is set
    the slave takes no event from the compute side, refuses STARTs and
    reads RESET 1 and BUSY 0, from the first ``hclk`` edge after ``rst_n``
    falls to the third after it rises. STATUS.RESET and BUSY are now
    registered.
  - The ``clk`` start synchronizers are cleared by the compute reset alone,
    and ``start_held`` in the wake set keeps the start toggles that
    ``hresetn`` returns to 0 from making a request. An accepted START
    copies SIZES for the sequencer, and ``hresetn`` does not clear the copy.
  - The cycle count and the BIST controller's results have no reset, so the
    slave always loads the values of the update or test that ended.
  - Constraints: ``hresetn`` to the start reset synchronizer is bounded at
    5.0 ns on chip (11.8 ns with the input delay, 15.0 ns before).
  - Benches: ``make reset-cross`` sweeps each reset alone through the edges
    of the other clock with one flop of each pair reset 60 ps late (in CI
    and the own checks, with a planted fault); ``tb/qra_reset_edges_tb.sv``
    checks the slave's view of ``rst_n`` edge by edge at the ports, as an
    extra bench of the sign-off.
  - Scan: chain 4 has 1,767 flops and chain 5 138.
  - Documents: the specification's cycle count for M = 48 (t_D - t_F - 7 -
    r), the cycle budget's sum (15,240), the outcomes of ``hresetn`` at the
    end of an update or a test, when BUSY and RESET change after ``rst_n``,
    and one minimum for ``rst_n``, 60 ns.
  - Release 1.4's change in metal stands in ``eco/error_irq/`` again,
    outside the build and CI; it runs at commit b35e2a7.

Sign-off
  The release run (run 37 in ``runs/``) is one ``make signoff`` from a
  clean clone of 52a1076 with an empty build folder, with ``--record``,
  followed by ``signoff run --release`` on each level: SIGNOFF PASS at both
  levels (tile 29 checks with ``--record`` and 30 with ``--release``, top 31
  and 32), and every own check, ``make power-bist``, ``make power-idle`` and
  ``make fill-cost`` passed. The tile came out byte for byte as release
  1.5's. Idle power is 1.127 mW, the workload 126.5 mW and a memory test
  153.0 mW. Two earlier attempts from b516446 were stopped: a hand-off run
  at another thread count rewrote files of the first while it was judged,
  and both would have failed a planted fault whose patch the mend had
  outdated. The README sets the figures beside those of release 1.5.

Release 1.5
===========

Release 1.5 is commit 4e14471 on main. It stops the compute clock between
updates. The block is idle for over 99% of the time, and release 1.4's
clock trees drew 30.5 mW while it was (run 33); release 1.5 draws 1.0 mW
there (run 35). Nothing changes at the ports: every request is accepted at
the same ``clk`` edge as before, and release 1.4's bench, now locked, passes
unchanged (specification, "Clock stop between updates").

Changes against 1.4
  - Release 1.4's RTL patch of ``qra_ahb`` and its bench and reset-check
    patches are in ``rtl/`` and ``tb/``. The ECO level
    ``qra_top_error_irq`` and ``eco/error_irq/`` left main.
  - A clock gate, the run gate ``u_run_gate``, in the middle of the north
    strip drives ``clk_run`` to every ``clk`` sink but the wake set
    ``qra_wake``: the reset synchronizers, the three start synchronizers
    with a previous sample beside each, and ``run_enable`` with a 16-edge
    tail. A request pulse opens the gate in the cycle in which its consumer
    samples it; every busy unit holds it open; only the compute reset
    clears ``run_enable``. The BIST controller takes request pulses and
    keeps no copy of a toggle.
  - Layout: the wake set has an exclusive region beside the gate; an
    ungated feed runs from the clock port to the gate, and the wake branch
    is balanced with the trunk behind the gate as one clock; every ``clk``
    spare flop is behind the gate; the compute reset leaves from the middle.
    Insertion is 3.86 ns (3.15 ns in release 1.4) and the mean ``clk``
    arrival at the port registers 0.64 ns later.
  - Benches: the clock stop's bench (``tb/qra_wake_tb.sv``) at the ports as
    an extra bench of the sign-off, and with a watch of ``clk_run`` in
    ``make wake-bench``; the idle window's bench (``tb/qra_idle_tb.sv``) for
    ``make power-idle``.
  - Own checks: the clock check judges the gate in the tree and the wake set
    in the balance, the floorplan check the wake region, the gate and the
    spare flops' clocks, each with planted faults; ``make signoff`` adds
    ``make power-idle`` and ``make fill-cost``, which now fails on a setup
    endpoint below zero with fill.

Sign-off
  The release run (run 35 in ``runs/``) is one ``make signoff`` from a
  clean clone with an empty build folder, with ``--record``, which rebuilds
  the tile and the top and judges both, runs every own check, ``make
  power-bist``, ``make power-idle`` and ``make fill-cost``, followed by
  ``signoff run --release`` on each: SIGNOFF PASS at both levels (tile 29
  checks with ``--record`` and 30 with ``--release``, top 31 and 32). The
  tile came out byte for byte as release 1.4's. A first attempt failed the
  tile's planted-fault check, whose capacitance fault no longer reached the
  top's larger margin, and the fault was made stronger. The README sets
  the figures beside those of release 1.4.

Release 1.4
===========

Release 1.4 is commit b35e2a7 on main. It adds the ERROR interrupt, bit 3 of
``IRQ_STATUS`` and ``IRQ_ENABLE``, set by every refused START and every size
write refused during an update, so that a driver that sleeps on ``irq``
hears of every refusal (interface, "IRQ_STATUS and IRQ_ENABLE fields").

Release 1.3 was signed off and handed over with spare clusters in both
levels, so the change is made in metal only on release 1.3's routed top,
with its spares (specification, "Release 1.4: the error interrupt in
metal"). Every cell keeps its master, place and orientation, and no cell is
added, removed, resized or moved. The tile, the ports, the pins, the
constraints and the limits are release 1.3's. A chip built around release
1.3 takes the new top with new metal and via masks only.

Changes against 1.3
  - The RTL change is a patch of ``qra_ahb`` (``eco/error_irq/rtl.patch``),
    applied with the bench and reset-check patches to a copy of the sources
    for the ECO level ``qra_top_error_irq``; ``rtl/`` and ``tb/`` stay
    release 1.3's, and make still builds release 1.3's top from them.
  - The ECO stage (``eco/error_irq/eco.tcl``) finds the nets it joins by
    their function in the base netlist and maps the change onto 13 spare
    gates, two spare ``hclk`` flops and a spare ``buf_4`` of clusters 7, 8
    and 16. The ``ahb_hrdata[3]`` port buffer stays the port's driver; the
    full reset net keeps its fanout of 8 through the ``buf_4``. The two
    flops join the ``hclk`` chain, which grows from 117 to 119 flops.
  - Only the changed nets are routed again, incrementally: 42 nets with new
    pins and 5 neighbours that the router moved. No delay cell was needed.
  - The masks that change are Metal1 to Metal5 and Via1 to Via4; every
    device layer, the contacts, TopVia1 and TopMetal1 are release 1.3's
    (``make gds-layers``).
  - The ECO level has its own sign-off configuration under the top's
    limits, with [frozen] on release 1.3's routed top (placement, base
    layers, pins, pin order, outline, clock tree) and goals of no cell
    added, removed, resized or moved and at most 47 nets routed again.
  - The floorplan check counts the used spares apart; the reset check's
    bench enables every interrupt bit after the resets; the own checks run
    on the ECO level as on the top, with 16 planted faults of their own.

Sign-off
  The release run (run 32 in ``runs/``) is one ``make signoff`` from a
  clean clone with an empty build folder, with ``--record``, which rebuilds
  the tile, release 1.3's top and the ECO level and judges all three,
  followed by ``signoff run --release`` on each: SIGNOFF PASS at every
  level (tile 29 checks with ``--record`` and 30 with ``--release``,
  release 1.3's top 31 and 32, the ECO level 32 and 33), every own check
  passed on both tops, and ``make power-bist`` and ``make bist-faults`` ran
  on the ECO level. The tile and release 1.3's top came out byte for byte
  as in release 1.3's release run. The README sets the figures beside
  those of release 1.3.

Open items
  The README lists them.

Release 1.3
===========

Release 1.3 is commit c840440 on main. It is the next
spin of the block: both levels are rebuilt from main with the completion
interrupt in the RTL and with clusters of spare cells in the tile and the
top, so that later fixes can be made in metal alone (specification, "Spare
cells"). It changes no function, no port, no pin position, no outline and
no limit, so a chip built around release 1.2 takes it unchanged.

Release 1.2 could be changed again only by adding cells, because neither
level held a spare gate, and every such change moves the base layers.
Release 1.4 is a change in metal on this release's layout.

Changes against 1.2
  - The interrupt is part of the RTL. Release 1.2's patch is applied to
    ``qra_ahb`` and ``qra_top``, its bench and reset-check patches to the
    testbenches, and its ``irq`` lines to the top's constraints and sign-off
    configuration. The sources equal the copies that release 1.2 built
    (run 26). The ECO level ``qra_top_interrupt``, ``eco/interrupt/`` and
    the ECO's make targets have left main.
  - A flow stage after global placement, ``4_1_spare``, places fixed
    clusters of 19 cells (gates, a delay cell, two scan flops and their tie
    cells) so that every cell is within 150 um of one in the tile and
    within 250 um at the top: 17 clusters in each tile and 50 at the top.
    The pass covers the placed cells and the free rows, where the tree and
    the repairs add cells later. Utilization goes from 59.1% to 60.1% in
    the tile and from 52.5% to 52.7% at the top.
  - Spare flops are clocked when their cluster is made and sit on no scan
    chain, so every chain keeps its length of release 1.2.
  - The stitch finds every synchronizer by its wrapper, keeps it whole and
    starts no chain at one. Chain 4 no longer begins at the first stage of
    the ``mbist_start`` synchronizer.
  - The ``irq`` pin follows the AHB pins at their pitch, where release 1.2
    put it. ``scripts/compare_pins.py`` compares every pin of both levels
    with release 1.2's abstracts.
  - Global routing of the top keeps 50% of Metal2 and 5% of Metal5 for the
    router instead of 55% and 15%, because gcell edges in the gap between
    the SRAM columns were one track over; both levels now route globally
    with no edge over.
  - The top's sinks are balanced against the tile's new mean clock latency
    of 1.35 ns (1.23 ns before the spare flops).
  - The floorplan check gains the spare clusters and the synchronizer
    wrappers, and runs on the routed tile as well (``make
    check-floorplan-tile``). ``make signoff`` also measures the power and
    drop of a memory test on the new top (``make power-bist``).

Sign-off
  The release run (run 28 in ``runs/``) is one ``make signoff`` from a
  clean clone with an empty build folder, with ``--record``, which rebuilds
  the tile and the top and judges both, followed by ``signoff run
  --release`` on each: SIGNOFF PASS at both levels (tile 29 checks with ``--record`` and 30 with ``--release``, top 31 and 32), every own check passed, and ``make power-bist`` and ``make bist-faults`` ran on the new top. The README sets its figures beside those of release
  1.2.

Open items
  The README lists them. The fill cost has not been measured since
  release 1.0. The items of release 1.2's ECO are gone with it, and chain
  4's start is fixed. The release run measured the memory test's power in
  a window left from release 1.1's bench; main corrected it after the
  release, and the same layout reads 152.8 mW (run 29).

Release 1.2
===========

Release 1.2 is commit e03bfe6 on main. It adds a level interrupt,
``irq``, raised at the end of an update, at the end of a memory test and
when the compute domain enters reset, with the registers ``IRQ_STATUS`` and
``IRQ_ENABLE`` (interface, "Interrupt" and "Registers"; specification,
"Completion interrupt"). Firmware waits on it instead of polling ``STATUS``
and ``BIST_STATUS`` over the fabric.

Release 1.1 had been signed off and handed over, so the change is a
functional ECO on its routed top, not a rebuild (specification, "Release
1.2 as a functional ECO"). Release 1.1's RTL, benches, constraints and
layout scripts are unchanged on main, and ``make`` rebuilds its tile and
top byte for byte. The RTL and bench changes are patches in
``eco/interrupt/``, applied to a copy under the build folder, and a
database script copies the new logic into the rebuilt top as a third level,
``qra_top_interrupt``, with its own sign-off configuration, the top's
locked limits, a frozen table and its own targets. The tile does not
change. Release 1.3 folds the change into the RTL and removes the ECO level
from main, so release 1.2 is built from its own commit (``git checkout
e03bfe6 && make signoff``).

Changes against 1.1
  - Port ``irq`` on the south edge, one pin pitch east of ``ahb_hresp``, and
    registers at 0x020 and 0x024. Offsets 0x020 and 0x024 read as unmapped
    addresses in 1.1; the first unmapped address is now 0x028.
  - A refused START now also raises UPDATE, so a start that never ran is
    not missed by firmware that waits on the interrupt.
  - 10 flops on ``hclk``, the ``hclk`` scan chain grows from 107 to 117
    flops. The ECO adds 115 cells and removes 15 (13 gates of the replaced
    read-data cones and the two tie cells that had driven nothing since
    release 1.0), and moves none.
  - The integration notes gain "Interrupt" and a regenerated port-arc
    table, made by ``make port-arcs`` from the released top's views.
  - The floorplan check now finishes on a routed top and runs on both tops
    as an own check; every own check runs on the ECO level.

Sign-off
  The release run (run 25 in ``runs/``) was one ``make signoff`` from a
  clean clone with an empty build folder, with ``--record``, which rebuilt
  the tile, the base top and the ECO level and judged all three, followed
  by ``signoff run --release`` on each. Its verdict lines and figures are in
  the record and in the README.

Release 1.1
===========

Release 1.1 is commit e5e2664 on main. It adds a memory BIST to the eight SRAMs, which release 1.0 left
without a structural test. A controller at the top (``qra_mbist``) runs
March C- on a solid and a physical checkerboard background and a bit-mask
element on all eight banks at once through each macro's BIST port, in
5,636 ``clk`` cycles (42.3 us). A test is started from the new
``mbist_start`` pin or from the new register ``BIST_CONTROL``, and reports on
``mbist_done`` and ``mbist_fail`` and in ``BIST_STATUS`` and ``BIST_FAIL``
(specification, "Memory BIST"; interface, "Memory BIST" and "Registers").
It is a new release with a full rebuild, not an ECO, because it adds ports
and a unit. The tile's RTL did not change, and the tile came out of the
release run byte for byte as in release 1.0 (GDS, DEF, netlist, SPEF,
LEF and Liberty views). Both outlines are unchanged.

Changes against 1.0
  - Ports ``mbist_start``, ``mbist_done`` and ``mbist_fail`` on the south
    edge, and registers at 0x014, 0x018 and 0x01C. Offset 0x014 read as an
    unmapped address in 1.0.
  - An update start that arrives during a test waits for its end, and a
    test start during an update is refused and reported as done with fail
    (interface, "Where requests meet").
  - The top grows by about 1,100 cells and 191 flops, and its scan chains on
    ``scan_in[4]`` and ``scan_in[5]`` to 1,761 and 107 flops.
  - The controller has a placement region at the south edge, its bus enters
    the SRAM channels from their open ends, and each compare unit stands
    beside its bank's capture register (run 21).
  - The integration notes' "SRAM test" section tells how a tester and
    firmware run the test. The SRAMs draw more power during a test (see the
    notes' "Power and drop").

Sign-off
  The release run (run 22 in ``runs/``) was one ``make signoff`` from a
  clean clone with an empty build folder, with ``--record``, followed by
  ``signoff run --release`` at each level on what it built. Its verdict
  lines and figures are in the record and in the README.

Open items
  The README lists them. The fill, the three top mutants of release 1.0
  and the bench weaknesses stand as before; new are the survivor in the
  BIST's result registers, which only the fault run (an extra bench that
  does not count at a release) catches, and the placement of the write
  packer in the strip east of the SRAM field.

Release 1.0
===========

Release 1.0 hands the QR array to chip integration as one hard block,
``qra_top``, with its six ``qra_tile`` partitions and eight 256x32 SRAMs
inside. The release is commit 214f711 on main. Everything in
it is built from the repository by ``make signoff`` and ``make handoff``.

Delivered
---------

The hand-off (``make handoff``, into ``build/handoff``) holds, for both
levels, the GDS, the LEF abstract, the final netlist, Liberty views at the
slow, typical and fast corners, SPEF at the slow, nominal and fast
extractions and the SDC of the functional and scan-shift modes, with their
checksums. The integration notes list every file with its use, and give the
pins, supplies and measured drop, clock arrival and insertion, reset rules,
scan chains, the SRAM test and the fill that the chip must add.

The repository also holds the specification, the interface and the design
review in ``doc/``, the frozen RTL, the testbenches, the C model with its
cases, the constraints, the layout flow with its ECO stage, the sign-off
configurations with the locked limits, and the records of every run that
decided something in ``runs/``.

Sign-off
--------

The release was judged by one ``make signoff`` from a clean clone of the
release commit with an empty build folder, followed by ``signoff run
--release`` at each level on what it built (run 20 in ``runs/``)::

    SIGNOFF PASS qra_tile: 30 passed; not applicable: frozen, macros, rebuilt, levels
    SIGNOFF PASS qra_top: 32 passed; not applicable: frozen, rebuilt

``make signoff`` itself ended with "sign-off: every level and every own
check passed". The own checks are flat timing across the hierarchy, tile
models against flat timing, clock tree, utilization and channels, scan shift
through every chain, the four-state reset check of the top and the tile, and
TopMetal2 spacing; each was seen to fail on a planted fault (run 17). At a
release the top's own bench catches 27 of 30 mutants (bar 26) and 20 of 20
in control, and the tile's 30 of 30 and 20 of 20. The README gives every
figure against its target.

Open items
----------

- No metal or active fill. The chip adds it at assembly; the integration
  notes give the rules and the estimated cost (up to 0.21 ns of setup slack
  at the top, run 16).
- The SRAMs have no structural test, because their BIST pins are tied
  inactive inside the block. The chip can test them only through the
  block's function.
- Three mutants at the top survive, with no output that can differ within
  the specification (run 12). The bar is met without them.
- The README lists the known weaknesses of the benches and of the ECO stage.

Rebuilding
----------

From a clean clone, with the PDK in ``$PDK_ROOT`` and the tools below
installed::

    make signoff SIGNOFF_ARGS="--record -j 4"
    make handoff

``make test`` runs what CI runs. The whole ``make signoff`` takes about two
hours, most of it the top's DRC.

Tools
-----

The sign-off command is ``signoff`` 1.6d. Synthesis, layout, simulation and
equivalence run on the tools and versions listed in ``tools/README.rst``.
KLayout 0.30.8 merges the GDS and runs the density probe, OpenROAD 26Q2 draws
the pictures and runs the floorplan and utilization checks, and the PDK is
IHP SG13G2.
