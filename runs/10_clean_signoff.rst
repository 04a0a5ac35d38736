===================================
Run 10: make signoff from a clone
===================================

``make signoff SIGNOFF_ARGS="--record -j 4"`` in a fresh clone of commit
0be4706 (before the scan-path benches of run 9), with an empty build
folder. It synthesized and laid out both levels, wrote the tile's views, ran
the sign-off command on the tile and the top, and then the seven own checks,
in 2 h 9 min while other runs shared the machine.

The rebuilt GDS, DEF and timing views of both levels were identical, byte for
byte, to those of runs 5, 6 and 8, and the figures that the two sign-off runs
recorded equal those of run 8 in every row.

::

    SIGNOFF PASS qra_tile: 26 passed; not applicable: lock, frozen, macros, rebuilt, levels, goals, faults, record
    SIGNOFF FAIL qra_top (not signed off): 28 passed; failed: record; open: mutants; not applicable: lock, frozen, rebuilt, faults
    flat_timing: PASS
    model_check: PASS largest difference -0.023 ns, derate on the tile clock path up to 63 ps at slow
    clock_check: PASS
    utilization_check: PASS
    scan_shift: PASS qra_tile chains of 620, 621, 620, 621 flops; qra_top chains of 3720, 3726, 3720, 3726, 1608, 69 flops
    reset_xcheck: PASS no control output unknown in reset or after it, in the RTL and the netlist
    tm2_spacing: PASS 0 TopMetal2 shapes in qra_tile, 0 TopMetal2 shapes in qra_top
    sign-off failed: qra_top

The top's ``record`` failed for the reason run 8 gives (the open-list row
that waited for the record, removed since). ``lock`` was not applicable
because the clone had no locked limits beside it; in the project's own
checkout and in CI the lock is compared and passes.

From the own checks on the rebuilt layout:

::

    func   fast  hold   WNS    0.083 ns  TNS      0.000 ns  g_tile[1].u_tile/u_rotator.g_stage[7].first_q$_DFF_P_/SCD
           drivers without parasitics: 16
    ok   clk insertion 2.832 ns at g_tile[5].u_tile/out_data[14]$_DFF_P_, limit 4.6
    ok   clk skew 0.202 ns over 16508 flops and SRAMs, limit 0.7
    ok   tile clock pins 1.294 to 1.319 ns, spread 0.025, limit 0.1
    ok   1616 top flops and SRAMs -0.051 to +0.018 ns from the mean tile flop at 2.538, limit 0.1
      qra_top utilization 52.1%, target 52% within 5 points

The 16 drivers without parasitics in flat timing are the unread AHB inputs
(``ahb_haddr[1:0]``, ``ahb_hsize``, ``ahb_htrans[0]``, ``ahb_hwdata[31:24]``)
and two tie cells, which drive nothing that is timed.

``make handoff`` then gathered the GDS, LEF, Liberty at three corners,
netlist, SPEF and SDC of both levels from the same clone in 11 s.

The kit's density deck (``--density_only``) was run on both GDS as a probe.
Without fill, the top reads Activ 31.1%, Metal1 21.0%, Metal2 to Metal5 6.4 to
12.3% and TopMetal1 19.8%, against minimums of 35% (25% on TopMetal1), and the
tile Metal1 29.0% and Metal2 to Metal5 7.1 to 11.8%; GatPoly passes at both
levels, and Activ passes in the tile (35.8%). Fill is left to the chip, as the
integration notes say.
