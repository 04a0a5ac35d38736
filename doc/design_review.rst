=============
Design review
=============

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan, and once more later on the same terms. Each finding
below is named by its failing case. The last column gives the bench run (of
``tb/qra_top_tb.sv`` unless a tile run is named) or the flow run that covers
it. Runs and their results are listed in ``runs/``.

Serious
=======

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - M = 12, row 20: the read-out sends columns 12 to 19, which still hold
       values from earlier passes, and rows at or beyond N, which were never
       written.
     - serious
     - The read-out sends zero below the diagonal and an all-zero row for
       every row at or beyond N.
     - runs ``readout`` (M = 12) and ``sizes`` (N = 1, N = 20, M above N)
   * - Six tiles, pass 0: tile 1 writes R row 1 from column 1, the high half
       of word 0, and a packer that pairs elements in arrival order shifts the
       row by one column.
     - serious
     - R row c is written from column c, with a masked half-word when c is
       odd, at every tile count.
     - every full update checks all rows, odd ones included (``workload``,
       ``passes``)
   * - Six tiles, N = 43: pass 7 starts reading slot 42 before pass 6 has
       written it back (also N = 37).
     - serious
     - A count of rotated rows written against rows read holds each read of
       the next pass until its slot is written.
     - run ``passes`` (N = 43, N = 37, N = 48)
   * - P = 30, F = 10: in pass 6 tiles 4 and 5 receive no row but unload
       their pass-5 rows into slots that belong to other rows, and pass 7 has
       no rows at all.
     - serious
     - A tile that loaded nothing sends only the marker, and a pass with no
       rows is never started.
     - runs ``passes`` (P = 0, F = 10, M = 20 and P = 30, F = 10) and tile
       run ``tile_idle``
   * - After one update, ``rst_n`` alone clears the compute end of the start
       toggle, which then differs from the synchronized start and launches an
       update nobody asked for (``hresetn`` alone does the mirror).
     - serious
     - Each reset is synchronized into the other domain and clears both ends
       of each crossing, STATUS shows the compute domain in reset, a start
       then is refused, and busy crosses as a level.
     - runs ``reset_compute``, ``reset_fabric`` and ``reset_both``, each reset
       at its minimum length, in mid-update and in each cycle of the start
       handshake
   * - A write in the first address phase after ``hresetn`` is lost while a
       local synchronizer still holds the slave, but is answered OKAY.
     - serious
     - ``hresetn`` is used as delivered and timed for recovery and removal.
     - run ``reset_fabric`` (write and read in the first address phase);
       recovery and removal in the timing sign-off
   * - 2,500 scan flops at 63.5 um2 leave 4.6 um2 for every other cell of an
       18,000-cell tile, below the smallest cell.
     - serious
     - About 330,000 um2 of cells and a core near 525 x 1,050 um, sized from
       the area after the scan swap plus about 10%.
     - first synthesis and scan swap (``runs/``)
   * - Six corrected tiles with channels take 3.2 mm and the SRAM field 0.85
       mm, wider than the first top outline.
     - serious
     - A top of about 7.5 mm2, near 4.35 x 1.75 mm.
     - top floorplan from the measured tile outline (``runs/``)
   * - SRAMs clocked 0.4 ns early and the latest tile flop at 3.35 ns give
       0.75 ns of skew, over the limit of 0.7 ns.
     - serious
     - No early SRAM clock; tile latency 1.1 to 1.5 ns, tile pins within
       0.1 ns, top sinks within 0.1 ns of the mean tile flop arrival.
     - ``clock_check`` on the routed top (run 7 in ``runs/``): skew 0.226 ns, tile pins within 0.043 ns, top sinks within 0.09 ns
   * - Software writes START at ``hclk`` edge 0, and busy returns from the
       compute domain only around edge 3 or 4. A STATUS read at edge 1 or 2
       shows idle with the old DONE, a SIZES write at edge 1 changes the
       sizes while they are sampled, and a second START at edge 2 reaches a
       running sequencer.
     - serious
     - A start-pending flag is set in the cycle of the START write and is
       ORed into BUSY. It clears DONE and blocks starts and size writes until
       the synchronized busy is seen or a compute reset ends the update.
     - run ``errors`` (STATUS read, SIZES write and second START in the
       transfers right after START)
   * - Tile k + 1's clock pin may arrive 0.1 ns after tile k's, and the top's
       unshared clock branches add OCV, so the abutted ``out_*`` to ``in_*``
       hold check loses more than its margin. Tile sign-off still passes and
       the miss shows only at the top, where the tile must be hardened again.
     - serious
     - The tile's minimum input delay on ``in_*`` includes the 0.1 ns of pin
       skew and the OCV of the unshared top branches, so the tile's own hold
       repair adds the delay before it is hardened.
     - tile SDC derivation; ``flat_timing`` across each boundary at the fast corner (run 7, worst hold +0.083 ns, inside a tile)
   * - M = 15: a row carries 33 elements in 17 beats. Read with the even
       column in the low half, column 15 lands in the high half of the first
       beat; read as columns M to 47 two a beat, it lands in the low half. A
       receiver built to the other reading is one column off.
     - serious
     - Column M is always in the low half of the first beat, and the high
       half of the last beat is zero when 48 - M is odd. The specification,
       the interface page and the model state it.
     - runs ``sizes`` and ``readout`` (M = 15)

Minor
=====

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - SRAM input hold is 0.85 to 1.0 ns at the slow corner, so about 576
       address, data, mask and enable pins need a delay cell.
     - minor
     - Shared address and data registers, padded once before the fan-out
       where possible.
     - hold at both corners in the top's timing sign-off (run 6, +0.145 ns)
   * - ``in_*`` flops clocked 50 ps after ``out_*`` flops fail hold on every
       tile boundary, and the fix lies inside the hardened tile.
     - minor
     - The tile clocks ``in_*`` flops no later than ``out_*`` flops, and its
       SDC derives the ``in_*`` minimum input delay from ``out_*`` timing.
     - ``flat_timing`` across each boundary (run 7)
   * - The 5% derate on the tile's internal clock path can take 75 to 90 ps
       of the 100 ps allowed between the models and flat timing.
     - minor
     - The offset is measured at the first tile model, and the derate is
       carried into the models if it exceeds about 50 ps.
     - ``model_check`` (run 7): derate offset up to 63 ps, largest difference 23 ps
   * - At one read every two cycles the read-out of M = 0 takes the update
       over its goal.
     - minor
     - A bank reads every cycle during the read-out.
     - run ``workload`` (``FIGURE update_cycles``)
   * - The cycle count grows less than in proportion to 6 / ``NUM_TILES``,
       so the normalized goal is easier below six tiles.
     - minor
     - None in the limits. The README gives the raw count.
     - run ``workload``
   * - A pivot of -8.0 negated in 16 bits stays -8.0 and leaves a negative
       diagonal outside the CORDIC's range.
     - minor
     - Saturating negation in the RTL and the model.
     - run ``pivots`` and tile run ``tile_neg8``
   * - At five tiles two tiles, not one, are idle in the last pass.
     - minor
     - Covered by the idle-tile rule above.
     - run ``passes`` when five tiles are built

Release 1.1: memory BIST
========================

The plan's memory BIST was reviewed in the same way before its RTL was
written, against the released specification and the kit's SRAM datasheet,
models and Liberty.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - ``mbist_start`` rises and the test starts, but its busy level
       reaches ``hclk`` only 2 to 3 edges later. A START written in that
       window is accepted by the slave, its toggle is dropped in ``clk``,
       and ``STATUS.BUSY`` never clears.
     - serious
     - Both starts and the update's start meet in the ``clk`` domain. An
       update start during a test waits there. A BIST start during an
       update, or in the cycle an update start arrives, is refused and
       reported as done with fail. Every START is answered by a toggle.
     - runs ``stalls`` (a pin start in each ``clk`` cycle from 6 edges before
       to 5 after a START write), ``random`` (both starts in one burst, in
       both orders, 0 to 3 idle cycles apart) and ``errors`` (refusals in
       the load, pass and read-out phases; an update START during a test)
   * - ``BIST_STATUS`` built of synchronized pin levels shows DONE with the
       previous verdict after START, and BUSY, DONE and FAIL can resolve one
       cycle apart. A refused pin start leaves the old pass on the pins.
     - serious
     - ``BIST_STATUS`` is built like ``STATUS``: a pending flag, results in
       ``hclk`` registers loaded at the fall of the synchronized level or at
       the answer, BUSY held until they are loaded. A refused start sets
       done and fail.
     - runs ``sizes`` (``BIST_STATUS`` read in every ``hclk`` cycle of a
       test) and ``errors`` (every-cycle poll after a refused START); the
       fault run polls two tests in a row, with a fault only in the first
   * - ``rst_n`` clears the pin's synchronizer and edge detector to 0, so a
       level held high through a reset starts a test; with ``hresetn`` on
       the path a fabric reset alone would do the same.
     - serious
     - The synchronizer and the previous-sample flop reset to 1, a rising
       edge counts only after a low, and ``hresetn`` does not reach the
       path.
     - runs ``reset_compute``, ``reset_fabric`` and ``reset_both``, with
       ``mbist_start`` held high through each reset at its minimum length
   * - The controller planned in the gap between the SRAM columns would
       about double the connections where global routing overflowed once.
     - serious
     - ``qra_mbist`` stands in a placement region at the south edge beside
       the AHB slave, the bus enters each pair channel from its open end,
       and each compare unit stands beside its bank's capture register. The
       bus carries only the distinct bits of its words (15 wires).
     - global route of the top, overflow and congestion map before and
       after (run 21)
   * - "Alternating bits, inverted on alternate words" is no checkerboard on
       a macro with a column mux of 2: every physical row holds the same
       pattern.
     - minor
     - The checkerboard is derived from the macro's row and column order
       (specification, "Checkerboard").
     - fault run: every operation that bank 0 sees is checked against the
       element table, checkerboard included, and a coupling fault between
       vertical neighbours (words a and a + 2) is caught, in both orders.
       That fault is first found in the solid pass; no fault of the table
       is found by the checkerboard pass alone.

Release 1.2: completion interrupt
=================================

The plan to add the interrupt as a functional ECO on release 1.1's routed
top was reviewed in the same way before the patch was written, against the
requirements, the whole plan and the sign-off's description of its frozen
and equivalence checks. The ECO level and its runs are those of release 1.2
(commit e03bfe6). From release 1.3 the interrupt is part of the RTL, the
bench runs named below still cover it, and the scan shift simulation of
the top checks the ``hclk`` chain of 117 flops.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The new read multiplexer replaces the cones of ``ahb_hrdata[2:0]``,
       so the gates that drove them lose their loads and are swept:
       cells_removed is at least 5 against a goal of exactly 2, and the
       placement check fails on every swept gate. cells_added also counts
       the copied fan-in of IRQ_STATUS, which the estimate of 100 cells
       left out.
     - serious
     - The goals come from a trial on the rebuilt database: exactly the 15
       removed cells (13 swept gates and the 2 tie cells), each listed under
       the frozen table's exceptions, and at most 200 added, with the
       trial's 117 and the script's 115 in the specification.
     - the trial (run 23) and the ECO run's frozen figures and check (run
       24)
   * - Every ``hclk`` leaf drives 7 or 8 sinks under Liberty's fanout limit
       of 8, so 10 new flops on the nearest leaf give it about 18, the
       electrical check fails on that net, and the extra load moves the
       slave's port registers off the mean arrival.
     - serious
     - Two new leaf buffers of 5 flops each, each on a branch net of the
       tree with a free load, listed with the flops under the clock tree's
       exceptions; the AHB port registers' arrival is measured before and
       after.
     - the electrical and clocks checks of the ECO level, the clock check
       (117 ``hclk`` sinks), ``make eco-figures`` (run 24)
   * - A START refused after its toggle reached ``clk`` sets ERROR some
       cycles after the write and never DONE, so an UPDATE bit tied to the
       START write never rises and firmware that waits on ``irq`` hangs.
     - serious
     - UPDATE is set whenever ERROR is set by a refused START, wherever the
       refusal is decided; as released the slave decides all of them at
       the write.
     - run ``errors``: every kind of refused START (P, F or M out of
       range, N of 0, all ones, busy, compute domain in reset), each twice,
       raises UPDATE at the end of its data phase and ``irq`` one edge
       later; run ``reset_compute``: in the start-handshake sweep UPDATE
       equals ``STATUS.ERROR``
   * - With the synchronizer and previous-sample flops cleared to 0 by
       ``hresetn``, a reset of both domains ends with the compute reset's
       copy rising two cycles later, and RESET is set three cycles after
       ``hresetn`` although ``hresetn`` clears it.
     - minor
     - The three flops reset to the value that means "compute domain in
       reset", so only a compute reset that asserts after ``hresetn`` has
       ended sets RESET.
     - every run: IRQ_STATUS and IRQ_ENABLE read 0 after the power-on
       reset of both domains; run ``reset_both``: both resets at 60 ns from
       a random state, twice in mid-update and twice in mid-test, both
       registers read 0 at once and 16 cycles later with every source
       enabled; run ``reset_fabric``: ``hresetn`` alone at 30 ns
   * - The plan gave about 8 and about 10 new flops, while the scan shift
       simulation checks an exact chain length.
     - minor
     - Exactly 10 new flops (the script stops on any other count), and the
       ``hclk`` chain of 117 flops in the plan and the specification.
     - the scan shift simulation of the ECO level (117 flops on chain 5)
       and the floorplan check of its routed top

Release 1.3: spare cells
========================

The plan for the next spin, with the interrupt in the RTL and spare clusters
in both levels, was reviewed in the same way before the flow was changed,
against the requirements, the whole plan and the sign-off's description.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Clusters only in the three return-path regions of the north strip
       leave tile 1's clock tap 714 um and tile 4's 730 um from the nearest
       one, and the ``scan_out`` buffers on the south edge about 1,320 um,
       against a limit of 250 um. In the tile, clusters found from placement
       regions before global placement find nothing, since the tile has no
       regions or macros.
     - serious
     - A pass after global placement covers the placed cells, adding a
       cluster wherever a cell is farther than the limit from every cluster
       so far (straight line, between centres), and fixes them. The count
       comes out of the pass. Since the first top built so left repeaters
       in empty strips out of reach (run 27), the pass also covers the
       free rows on a 20 um grid.
     - the floorplan check's largest cell-to-cluster distance on the routed
       tile and top (run 28); the pass itself, which stops on a cell that no
       cluster reaches
   * - Spare flops left unclocked until the clock tree fail ``constrained``
       in the early sign-off of the tile, which CI runs after the stitch.
       The stitch takes them into its pools, so the tile's chains grow to
       628 and 629 flops and the top's chain 4 takes every spare flop, and
       the ``scan_en`` tree undoes their tied scan enables. The scan shift
       simulation's fixed lengths then fail.
     - serious
     - Each spare flop's clock pin is joined to its clock net when the
       cluster is made, so the tree builder takes it as a sink within the
       fanout limit. The scan swap, the stitch's pools and the ``scan_en``
       tree skip every ``spare_`` instance.
     - the early sign-off in CI (``make early``, tile at the stitch); the
       scan shift simulation with release 1.2's chain lengths (run 28); the
       floorplan check's items for spare flops clocked and on no chain; the
       trial on release 1.2's placed tile (run 26), where ``constrained``
       found every spare flop clocked once the open clock pins were fixed
   * - Once the interrupt is in the RTL, nothing keeps its compute-reset
       synchronizer whole. It samples an ``hclk`` register that ``rst_n``
       sets asynchronously, so the stitch and the floorplan check, which
       look only for inputs from another clock or a pin, do not see it as a
       synchronizer, and a stitch that puts another flop between its two
       stages passes every check.
     - minor
     - Synchronizers are found by their wrapper (``first_stage`` followed by
       ``q``) in the stitch and in the floorplan check, whatever drives them.
       A chain never starts at one, which also moves chain 4's start off the
       ``mbist_start`` synchronizer's first stage.
     - the floorplan check's synchronizer item, with a planted split of the
       compute-reset synchronizer as its fault; the stitch, which keeps
       every ``qra_sync`` whole
   * - No cluster cell can fix hold in metal at an SRAM input. A later change
       that gates a bank's write enable through a spare flop and a
       ``nand2_1`` has about 0.5 ns of hold path against the SRAM's 0.85 to
       1.0 ns at the slow corner. The ``buf_4`` adds about 0.15 ns, and hold
       repair would add cells, which a change in metal cannot.
     - minor
     - One ``dlygate4sd3_1`` (0.54 to 0.71 ns) in every cluster.
     - the floorplan check's cluster contents item (a delay cell in each
       cluster); its use comes with release 1.4's change in metal

Release 1.4: error interrupt in metal
=====================================

The plan to add the ERROR interrupt as a change in metal only on release
1.3's routed top was reviewed in the same way before design work, against
the requirements, the whole plan, the released slave's RTL, the
specification's spare-cell sections, the flow's spare, port-buffer and scan
scripts, release 1.3's release run and the sign-off's description of its
frozen, equiv and rtl checks.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The new OR would drive the port ``ahb_hrdata[3]`` directly. The flow
       buffers every output port with a ``buf_4`` beside its pin, so the
       port's driver that the plan moved onto the OR is that buffer, and a
       spare gate up to 250 um away would become the port's driver. The
       electrical check wants a buffer at each port, and no cell may be
       added to mend it.
     - serious
     - The OR (a spare ``mux2_1``) goes ahead of the port buffer: the
       buffer's A input leaves the read multiplexer's net, which becomes
       the mux's A0, and takes the mux's output.
     - the electrical check's port-buffer item on the ECO level (run 30:
       "0 ports meet logic with no buffer or pad between", and run 32); gate-level reads of 0x020 and 0x024 with bit 3 set (run 30
       saw them through the port buffer on the final netlist; the patched
       bench's reads pass in gatesim in runs 31 and 32)
   * - The nets that the change joins are at the fanout limit. The stitch
       builds the ``scan_en`` tree in groups of 8, and the reset net of
       ``irq_status[0]`` was repaired to the same limit, so new pins on the
       nearest nets make 9 or 10, the electrical check fails on fanout, and
       repair would add cells.
     - serious
     - Each net is chosen by its free fanout as well as its distance. Where
       a net is full, a spare ``buf_4`` takes one of its existing pins, so
       the net keeps its count, and drives that pin and the new ones.
     - the ECO stage's list of every joined net's fanout before and after
       (run 30: the reset net stays at 8 through ``spare_7_buf0``, the
       ``scan_en`` net goes from 3 to 5); the electrical check's fanout
       items (worst 8 of 8, on a net the ECO did not touch); the scan shift
       simulation with chain 5 at 119 (run 32)
   * - The plan's refusal term raised ERROR on an accepted START: read as
       ``start_write || (sizes_write && status_busy)`` it is true for every
       START write, so ``irq`` would rise on every accepted START with
       ``IRQ_ENABLE[3]`` set.
     - minor
     - The term is written out as ``(start_write && !start_accept) ||
       (sizes_write && status_busy)`` in the interface, the RTL patch and
       the spare map (``accept`` and ``error_event`` rows).
     - the bench's accepted START with ERROR enabled, bit 3 clear and
       ``irq`` low, on the RTL and on both netlists in gatesim (runs 31 and
       32); equiv and rtl on the ECO level
   * - The plan asked for an ERROR set-and-clear collision that cannot
       occur: a refusal needs a data phase at CONTROL or SIZES and a clear
       one at ``IRQ_STATUS``, and the slave has one data phase a cycle, so
       no bench can make them meet, and a mutant that drops the priority on
       bit 3 is equivalent.
     - minor
     - The interface says that for ERROR the two never meet.
     - the interface's statement; no test. Such a mutant, if drawn, is
       listed as equivalent with this reason; the sign-off's draw in run 32
       held none
   * - The own timing and clock checks were left off the top that is handed
       over. Incremental routing also rewires pieces of unchanged nets
       (release 1.2's ECO rewired four ``hclk`` leaf nets and its skew went
       from 0.005 to 0.017 ns), so insertion, skew, tile latency and flat
       timing of the delivered top would go unmeasured.
     - minor
     - Flat timing, the model check, the clock check and the utilization
       check, with the rest of the own checks, run on
       ``qra_top_error_irq`` in ``make signoff``.
     - those checks on the ECO level in run 32 (``hclk`` insertion 0.487 ns
       against 0.486 on release 1.3's top, skew 0.010 ns on both, ``clk``
       unchanged); run 30 found 5 unchanged nets rewired by the router,
       none a clock net

Release 1.5: compute clock stopped between updates
===================================================

The plan to stop the compute clock between updates was reviewed in the same
way before design work, against the requirements, the whole plan, the
specification's clocking, reset, crossing and BIST sections, the
interface's table of meeting requests, the top's RTL around the crossings
and the top's constraints.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - An extra wake flop behind each synchronizer moves every request one
       ``clk`` edge later. ``mbist_start`` rising after edge n reaches the
       last stage at n + 2 and the added flop at n + 3, so the test is
       accepted at n + 4 instead of n + 3, and the bench's pin-start case,
       which checks the edge exactly, fails. A BIST_CONTROL start then
       misses its window whenever the first stage misses its edge.
     - serious
     - No added flop. A previous-sample flop beside each synchronizer's
       last stage makes a one-cycle request pulse, and the gate's enable is
       ``run_enable`` or any pulse, so the gated edge comes in the cycle in
       which the consumer samples the pulse.
     - the bench's twelve runs unchanged, every acceptance edge as checked
       (runs 34 and 35); the wake bench's starts while stopped and both
       orders of a BIST start and an update start one cycle apart
   * - ``hresetn`` alone would stop an update for good. Held low for 30 ns
       in the load phase, it would clear ``run_enable`` and close the
       gate; the front end then sees ``factor_ready`` high and hands over
       beats that no edge stores, no request follows, and BUSY stays set
       with every START refused until ``rst_n``.
     - serious
     - Only the compute reset clears ``run_enable`` and its tail count.
       ``hresetn`` clears only the start synchronizers and their previous
       samples.
     - the wake bench's ``hresetn`` during an update and during a test,
       with the clock running and in the 16-edge tail
   * - The two ends of each crossing would be cleared about 4 ns apart. With
       the synchronizers in the wake set and the previous samples left in
       the sequencer and the BIST region 3.5 mm away, a ``clk_run`` edge
       between the two clears sees a BIST start that nobody made, refused
       during an update, which sets ``mbist_done`` and ``mbist_fail``; in
       the tail the same starts an update with sizes that ``hresetn`` has
       just cleared, N = 0, and BUSY never falls.
     - serious
     - Each previous-sample flop stands beside its synchronizer in
       ``qra_wake``, both cleared by one reset, and the consumers take
       one-cycle pulses and keep no copy.
     - as above, and the reset check (``make reset-xcheck``)
   * - The ``mbist_start`` pin would be 4.5 mm from its first stage against
       its 1.5 ns input budget. With the pins frozen and the wake set at the
       clock port near x = 3,930 um, about 5.5 ns are left for about 5.2 ns
       of wire and port buffer, and about -0.7 ns with fill.
     - serious
     - The run gate and the wake set stand at the middle of the north
       strip, fed by an ungated branch from the port, so the pin is about
       2.5 mm away and the enable path stays inside the region.
     - the sign-off's port budget items (runs 34 and 35); the floorplan
       check's wake region items; ``make fill-cost``
   * - A fixed margin of +0.21 ns does not cover fill on long paths. Run 16
       lost 0.86 ns on one repeated wire of 3.4 to 3.8 mm, so the compute
       reset's string at +0.21 ns would read about -0.6 ns with fill, and a
       compute reset synchronizer at the northeast corner would put the
       west sinks 4.3 to 4.7 mm away.
     - serious
     - The criterion is ``make fill-cost`` on the release layout with every
       setup endpoint of both levels at zero or better, and the compute
       reset synchronizer stands with the wake set, about 2.3 mm from its
       farthest sinks.
     - ``make fill-cost`` in ``make signoff`` (run 34: worst +0.074 ns with
       fill at the top, on ``g_tile[5].u_tile/rst_n``; run 35)
   * - The plan's launch time and distances were off. Wake flops balanced
       to the mean tile flop launch at about 3.1 ns once the gate is in the
       tree, not 2.8 ns, and the slave-to-corner and busy-flag paths are
       about 4.7 mm, not 3.5 and 4 mm.
     - minor
     - Figures corrected for the placement at the middle of the strip.
     - the gate's clock gating check in the sign-off's timing (runs 34 and
       35)

Release 1.5.1: reset crossings
==============================

After release 1.5 the reset crossings were worked through once more, each
reset alone with a skew on one reset net, which gave the first row. The
plan's mend (`Resets at the crossings` in the specification) was then
reviewed in the same way, against the requirements, the specification and
the interface description, which gave the other rows.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - ``rst_n`` alone during an update, 30 to 50 ps before an ``hclk``
       edge, with the reset of ``busy_seen`` 60 ps later than that of the
       busy synchronizer: the two clear apart, their AND pulses, and DONE,
       UPDATE and ``CYCLES`` take it. The same gives BIST on the answer
       toggles and the test level, and ``hresetn`` alone gives a start
       request that the sequencer or the BIST controller takes.
     - serious
     - No asynchronous reset clears a flop whose output goes to a flop
       that it does not clear, but for a synchronizer's first stage. Each
       domain sees the other's reset through one register,
       ``compute_held`` and ``start_held``, which is set before any
       change that the reset makes can be taken.
     - ``make reset-cross``: seven runs, each reset swept in 10 ps steps
       through an edge of the other clock with either flop of each pair
       60 ps late; all failed before the mend at -50 to -10 ps and pass
       after it
   * - An update ends, its fall passes the busy synchronizer at h2, and
       ``rst_n`` falls before h3. ``compute_held`` is still 0 at h3, so
       DONE and UPDATE are set, and ``CYCLES`` loads a count that
       ``rst_n`` has just cleared. A test's end loads FAIL and the bank
       bits from cleared result registers.
     - serious
     - The cycle count and the BIST results have no reset: a start clears
       the count and a test's end loads the results, so the slave always
       loads the values of the update or test that ended.
     - ``make reset-cross``, runs ``rst_n_update_end`` and
       ``rst_n_test_end``
   * - An update start that waits for a test survives ``hresetn`` when the
       test ends before ``start_held`` is set, while the plan said it is
       dropped.
     - minor
     - The documents say that it runs, with the sizes of its START, or is
       dropped.
     - ``make reset-cross``, run ``hresetn_waiting_update``
   * - Edge counts were taken from the pin, while the constraints allow
       7.5 ns from ``rst_n`` to its synchronizer, so a count can be one
       edge longer on silicon.
     - minor
     - The specification counts edges from the reset's arrival at its
       synchronizer and says so.
     - documents only
   * - Test mode said that ``STATUS.RESET`` follows ``rst_n`` without
       delay, while ``compute_held`` is a register.
     - minor
     - Corrected: it reads 1 from the first ``hclk`` edge after ``rst_n``
       falls until the first after it rises.
     - the bench's run ``reset_compute`` (reset in test mode)
   * - ``clk`` stopped when ``rst_n`` rises: the slave sees the reset end
       at the third ``hclk`` edge, a START is accepted while the compute
       domain is still held in reset, and the update runs when ``clk``
       restarts.
     - minor
     - None in the design. The slave could see the compute domain leave
       reset only through another synchronizer, which would move the
       first START that the bench takes after ``rst_n``. The specification
       and the interface state the behaviour, and software starts ``clk``
       before it writes a start.
     - not covered by a bench; listed in the README
   * - ``rst_n`` within two ``hclk`` edges of ``hresetn``'s release sets
       no RESET, because the interrupt's synchronizer still holds "in
       reset".
     - minor
     - None, as before: stated in the interface's interrupt table.
     - not covered by a bench
