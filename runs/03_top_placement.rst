=======================
Run 3: top placement
=======================

``make place LEVEL=qra_top`` against the placed tile's abstract and its slow
timing view (written from the placed tile, so an estimate). The die is
4,074 x 1,641 um, the core 4,055 x 1,625 um, at 52%. The eight SRAMs stand in
two columns of four at the west, mirrored in pairs, and the six tiles in one
row with 10 um channels.

The first placement read -3.84 ns:

::

    rst_n (north-east pin) -> 12 buffers west -> u_compute_reset_hclk.u_bypass (mux2)
      -> inv -> nand2b -> nand2b -> ahb_hrdata[3]        arrival 4.54, required 0.70

The path exists only with ``test_mode`` high, where the reset synchronizer is
bypassed and ``rst_n`` reaches the STATUS read data. The flow's mode left
``test_mode`` free, and the 7.5 ns bound on ``rst_n`` less the 6.8 ns AHB
output budget left 0.7 ns for 4 mm. In functional use the path does not exist,
and in scan shift the tester holds ``rst_n`` inactive. The flow's SDC now holds
``test_mode`` low and the shift mode holds both resets at 1 (run 3a):

::

    Design area 3420707 um^2 52% utilization.
    worst slack max 0.512
    scan_out[0] (output)                    9.05    8.54    0.51 (MET)
    u_memory.captured[175]$_DFF_P_/D (sg13g2_sdfrbpq_1)   10.03    9.30    0.73 (MET)

The grid needed a change from the plan: with Metal5 straps over the top's own
area the via stacks from Metal1 to TopMetal1 failed in 126 places, so narrow
Metal4 straps were added as in the tile. ``scan_out[3:0]`` first sat beside
the AHB pins and missed by 0.15 ns, 3.4 mm from tile 5. They now leave the
south edge near its east end.

A trial global route overflowed by 57 on Metal2 just east of the SRAM field.
That is the next thing to fix before routing. At stage 5 (stitch) 699 cells
still stood inside the SRAM halos, since global placement does not honour the
blockages. Detailed placement cleared them.
