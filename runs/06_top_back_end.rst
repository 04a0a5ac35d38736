=========================
Run 6: top back end
=========================

``make final gds LEVEL=qra_top`` against the signed-off tile's LEF, Liberty
and GDS. The clock runs from the ``clk`` pin at the north-east corner along a
trunk in the north strip, with a tap down to each tile's ``clk`` pin, and ends
in three balanced groups at the west (the SRAM capture registers south and
north of the pin channel, and the strip of sequencer and FIFO flops).

Eight trunk builds were tried in scratch folders before the one kept. The
trunk is built by script (``flow/clock_trunk.tcl`` and
``flow/clock_balance.tcl``): its buffers stand along the north strip, the
tile taps are balanced to each other, and each western group gets a driver
chosen to bring it to the mean arrival of the tile flops (a delay cell for
two of the three groups). Global routing overflowed by 8, then 6, then 1
track in its repair passes and ended at 0.

From ``build/qra_top/10_final.rpt`` (flow timing, extracted):

::

    Design area 3430909 um^2 52% utilization.
    worst max slack at slow: 0.302 ns
    worst min slack at fast: 0.132 ns
    clock arrival at slow: flops 2.498 to 2.566 ns (1608)
    tile clock pins at 1.300 to 1.323 ns, tile flops at 2.542 ns
    router violations: 0
    [INFO ANT-0002] Found 0 net violations.

The top's own clock check on the same layout (``make clock-check``):

::

    ok   clk insertion 2.839 ns at g_tile[2].u_tile/out_data[14]$_DFF_P_, limit 4.6
    ok   clk skew 0.226 ns over 16508 flops and SRAMs, limit 0.7
    ok   tile clock pins 1.282 to 1.326 ns, spread 0.043, limit 0.1
    ok   1616 top flops and SRAMs -0.090 to +0.011 ns from the mean tile flop at 2.532, limit 0.1
    ok   g_tile[0].u_tile latency from its clk pin to 2482 flops 1.182 to 1.348 ns
    clock_check: PASS

Sign-off of the top was run in groups first. Timing and layout passed
placement, antenna, grid, electrical, slack, corners, routing, macros,
constrained, clocks, exceptions and sdc (setup figure +0.393 ns, hold +0.145
ns), and failed power, ir and parasitics because clock nets of the trunk
shared their names with instances (``clock_east_half``), which the netlist
reader refused. In the whole run on the later layout, power and ir ran, and
the static drop read 0.14% on VSS. The
logic group (size, structure, equiv, crossings, rtl) passed, and LVS passed.
The kit's DRC with its extra rules took 108 minutes on the first routed top
(6,454 s) and found 5 markers of one rule:

::

    FAIL  drc          3 of 4 items passed, 6454 s
            fail rule/M1.e: 5 of 'M1.e Min. space of Metal1 lines if, at least one
            line is wider than 0.15 um and the parallel run is more than 1.0 um is
            0.22 um' at (68.93, 685.20), (538.28, 685.20), (457.88, 685.20) and 2 more

All five lay on one row at y = 685.20 um, where the top's Metal1 wires ran
0.2 um below banks 1 and 5, whose edge Metal1 is wide and needs 0.22 um, a
rule the router does not apply. A 1 um Metal1 obstruction around each SRAM
took the count of such top Metal1 shapes from 15 to 0.

The whole run on the final layout (the GDS that a clean build of the
committed files reproduces byte for byte) then ended:

::

    SIGNOFF FAIL qra_top: 29 passed; failed: record; open: mutants
    figures: setup_slack_ns=0.558545 hold_slack_ns=0.142814 drc_violations=0
             router_violations=0 ir_drop_pct=0.143 power_mw=123.5
             clock_skew_ns=0.0688 utilisation_pct=52.05 all_levels_cells=74907

Every layout, timing, logic and deck check passed, DRC with its extra rules
included (122 minutes). ``record`` fails only because ``signoff.csv`` has no
row for the top; a run with ``--record`` takes about 2 h 10 min and was not
started in this session. ``mutants`` is the listed miss of 24 of 30.
