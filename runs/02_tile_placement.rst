=========================
Run 2: tile placement
=========================

``make place LEVEL=qra_tile``: floorplan, scan swap, grid, global placement,
stitching and detailed placement with repair.

The core was sized from the cell area with every flop counted as a scan flop,
plus 10% for the clock tree and hold cells, at 60% and 2:1. It came out at
480.96 x 963.90 um (die 490.56 x 971.46 um). The four chains hold 620, 621,
620 and 621 flops and run from the west edge to the east edge between the
lockup latches, and ``scan_en`` got a tree of 355 buffers in three levels.

::

    Design area 259131 um^2 56% utilization.
    worst slack at edge-triggered registers 0.658
    u_element_gain.low_product[26]$_DFF_P_/D (sg13g2_sdfrbpq_1)  8.15  7.50  0.66 (MET)

The lockup latches borrow time and show zero slack, as expected of a latch.
A trial global route had no overflow.

Two problems were found and fixed on the way. Timing-driven placement had put
inverter pairs on ``scan_en`` before the stitch, which then built no tree; the
stitch now takes back every scan enable pin and builds its own. Cells added
after the grid (tie cells, repair buffers) had 710 supply pins unconnected
until every stage ran ``global_connect`` before saving.

Not run: clock tree, hold, routing. The placed timing rests on an ideal clock
of 1.3 ns at the flops.
