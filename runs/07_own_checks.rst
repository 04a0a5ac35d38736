==========================
Run 7: the own checks
==========================

The project's own scripts on the routed tile and top of runs 4 and 6.

==================  =======  ==========================================================
check               verdict  figure
==================  =======  ==========================================================
flat_timing         PASS     func and shift, slow and fast: setup WNS 0 (lockup latches
                             borrow), hold WNS +0.083 ns at fast, TNS 0
model_check         PASS     largest difference from flat timing -0.023 ns; derate on
                             the tile clock path up to 63 ps at slow
clock_check         PASS     insertion 2.839 ns, skew 0.226 ns, tile pins within 0.043 ns
utilization_check   PASS     tile 59.1%, top 52.1%, channels 10.08 um
scan_shift          PASS     tile 620/621/620/621 flops; top chains 0 to 3 through all
                             tiles (3,720 to 3,726 flops), chain 4 1,608, chain 5 69
reset_xcheck        PASS     no control output unknown after reset, RTL and netlist
tm2_spacing         PASS     0 TopMetal2 shapes in either GDS
==================  =======  ==========================================================

The SDCs set no slew limit on clock paths, so there is no clock-slew script.
The flat hold check across the abutted tile boundaries is part of
flat_timing, and its worst path (+0.083 ns at the fast corner) lies inside
tile 0, not on a boundary. ``reset_xcheck`` lists ``prior_data`` as unknown
after reset, since the prior FIFO's storage has no reset; it is a data
output and is only valid with ``prior_valid``.
