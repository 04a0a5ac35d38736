=====================================================
Run 27: closure of both levels with spare clusters
=====================================================

After the trial (run 26) both levels were built with the spare stage from
main, at 8 threads, in a scratch build folder, and judged by the flow's own
reports, the floorplan check, the own checks and the sign-off command
without DRC and mutants. Five faults turned up, each fixed in the flow
before the next build. The release run (run 28) then rebuilt everything
from a clean clone at the default of 4 threads.

What failed and what changed
----------------------------

1. **Repeaters out of reach.** The first top build covered every placed cell
   at global placement with 22 clusters, but the floorplan check found 14
   cells beyond 250 um on the routed top, all made after the spare stage:
   repair buffers in the empty strip south of the tile row (the worst,
   ``load_slew5188``, 1,053 um from a cluster), clock trunk buffers above
   the tile row and buffers at the east edge. The scan chains' long wires
   to ``scan_out`` do not exist yet when the clusters are placed, so the
   pass cannot follow them. The pass now also covers the rows that the
   macros, their 10 um clearance and the placement regions leave free,
   sampled on a 20 um grid. The top then needs 50 clusters instead of 22,
   about twice the plan's estimate, and the tile 17.

2. **Cells over macros.** Timing repair during global placement leaves some
   new buffers over the tiles (142 at the top), which detailed placement
   later moves out. One of them, 350 um inside tile 0, stopped the pass
   with no site in reach. Such cells are now left out, since the rows where
   they land are covered.

3. **Global routing over on Metal5 and Metal2.** The wires that cross the
   gap between the SRAM columns left five gcell edges one track over on
   Metal5 at the top (final congestion report ``Metal5 ... 1 / 0 / 5``).
   With Metal5's adjustment at 0.05 one edge stayed one track over on
   Metal2. Two global routes of the same clock-tree database, run side by
   side, decided between Metal4 at 0.10 (still one over) and Metal2 at 0.50
   (none). The top now keeps 50% of Metal2 and 5% of Metal5.

4. **The top's sinks early against the tile flops.** The own clock check
   failed: ``1874 top flops and SRAMs -0.157 to -0.061 ns from the mean
   tile flop at 3.002, limit 0.1``. The tile's tree came out later with its
   spare flops (mean 1.348 ns from its ``clk`` pin over 2,516 flops, against
   the 1.23 ns that the top balanced to). The top's setting is now 1.35 ns.

5. **Spare flops at the AHB slave.** The first top build put both flops of
   every cluster on ``clk``, also beside the AHB slave, where the sequencer's
   cycle counter outnumbers the slave's flops. A cluster's second flop now
   takes the other clock where flops of it lie within 250 um, which gives
   three clusters one ``hclk`` flop each.

Results of the last scratch build
---------------------------------

The spare stage printed::

    qra_tile: spare_sites: 14743 cells and 1082 points of free rows to cover
    qra_tile: spare cells: 17 clusters, 323 cells, 4904 um2, limit 150 um, sites 55 by 3 rows
    qra_top:  spare pass: 10029 placed cells, 142 over macros left out
    qra_top:  spare_sites: 10029 cells and 7940 points of free rows to cover
    qra_top:  spare cells: 50 clusters, 950 cells, 14424 um2, limit 250 um, sites 55 by 3 rows

The floorplan check passed on both routed levels (tile 35 items, top 44)::

    ok   design: largest distance from a standard cell to a spare cluster 144.3 um (output4824 to spare_14), limit 150 um
    ok   design: largest distance from a standard cell to a spare cluster 230.8 um (_10427_ to spare_16), limit 250 um
    ok   design: 8 synchronizer wrappers, each first stage feeding only its second stage's D and SCD
    ok   design: 11 synchronizers, none split, started or ended by a chain
    ok   design: 100 spare flops clocked (clk, hclk) and on no chain

Every own check passed, the clock check with the tile latency at 1.253 to
1.460 ns in every tile and the ``hclk`` skew at 0.010 ns over 120 sinks.
The sign-off command passed size, structure, crossings, placement, grid,
equiv, antenna, rtl, parasitics, electrical, slack, corners, constrained,
clocks, exceptions, sdc, macros and routing on the top, and the same groups
with power, ir and LVS on the tile. Global routing of the top ended with no
edge over. Removing any one of 14 of the tile's 17 clusters fails the
distance item (163.7 to 242.9 um); the other three only cover free rows.

What was not run
----------------

DRC, mutants and the planted faults were left to the release run. The
scratch builds ran at 8 threads, so their layouts differ from the release
run's; only the release run's figures are recorded.
