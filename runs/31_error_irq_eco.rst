==================================================
Run 31: the error interrupt ECO, final script
==================================================

The ECO level ``qra_top_error_irq`` was built with the final stage script
(``eco/error_irq/eco.tcl``), its bench and reset-check patches, and judged
by the sign-off command and the own checks in the build folder of run 30,
before the release run. The layout and decks groups ran with main at
84a98e4 (the stage and configuration as now), the function and logic groups
and the own checks at 35423ae, after the bench, reset-check and own-check
work had been merged; f27c45a, the release run's commit, adds only
documents. The layout files are those of run 30: the stage was run again
for its new report lines and wrote the same database, so make's content
stamps left the final stage as it was.

The stage
---------

The stage maps the change as in run 30 (same spares, nets, fanouts and
routing: 42 nets with changed pins routed again, 0 router and 0 antenna
violations) and now says why each spare was taken::

    spares chosen (row of the map, kind, spare, why):
    status3         hclk flop                  spare_7_flop0    236.6 um from the irq_status flops
    enable3         hclk flop                  spare_16_flop1   263.4 um from the irq_status flops
    refusal_n       sg13g2_a21oi_1             spare_7_aoi0     192.4 um from the centre of the 3 places it joins
    accept          sg13g2_inv_2               spare_7_inv1     203.5 um from the centre of the 1 places it joins
    error_event     sg13g2_nor2_1              spare_7_nor0       6.5 um from the centre of the 2 places it joins
    clear3_n        sg13g2_nand2_1             spare_7_nand0    148.1 um from the centre of the 2 places it joins
    status3_next_n  sg13g2_a21oi_1             spare_8_aoi0     262.1 um from the centre of the 3 places it joins
    status3_next    sg13g2_inv_2               spare_8_inv0       7.8 um from the centre of the 1 places it joins
    enable3_next    sg13g2_mux2_1              spare_16_mux0    244.0 um from the centre of the 3 places it joins
    irq_next_n      sg13g2_a21oi_1             spare_16_aoi0    254.2 um from the centre of the 3 places it joins
    irq_next        sg13g2_inv_2               spare_16_inv0    155.8 um from the centre of the 2 places it joins
    read_status3_n  sg13g2_nand2_1             spare_7_nand1     85.4 um from the centre of the 2 places it joins
    read_enable3_n  sg13g2_nand2_1             spare_16_nand0   161.3 um from the centre of the 2 places it joins
    read_select3    sg13g2_nand2_1             spare_16_nand1   226.0 um from the centre of the 2 places it joins
    hrdata3         sg13g2_mux2_1              spare_7_mux0     266.6 um from the centre of the 4 places it joins

Distances are Manhattan, from the centre of the pins that a gate joins
(drivers of its input nets, spares already chosen, the pin it takes over);
the two ``hclk`` spare flops nearest the slave are 237 and 263 um from its
``irq_status`` flops, and each cluster has one ``a21oi_1``, so the second
and third came from clusters 8 and 16. No end of
the change fell short of the hold margin of 0.10 ns, so no delay cell was
used; the least hold slack of a new end is 0.265 ns (``spare_7_flop0/SCD``).

The sign-off command
--------------------

Two ``--only`` runs with their own folders covered every check but
``record``: the layout and decks groups (6,637 s, the kit's extra DRC
rules included, beside other jobs) and the function and logic groups
(1,580 s)::

    PASS  size         2 of 2 items passed
    PASS  crossings    9 of 9 items passed
    PASS  antenna      1 of 1 items passed
    PASS  grid         7 of 7 items passed
    PASS  placement    3 of 3 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          21 of 21 items passed
    PASS  macros       11 of 11 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          11 of 11 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed, 6634 s
    PASS  levels       1 of 1 items passed
    PASS  lock         1 of 1 items passed
    PASS  design       14 of 14 items passed
    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  frozen       6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  faults       16 of 16 items passed
    ERROR goals        6 of 7 items passed
            error die_area_um2: this run measured no figure die_area_um2

The goals error is the die area, which the placement check of the other
run measures (6,683,872 um2, as release 1.3). The timing groups (slack,
clocks, electrical, constrained, corners, parasitics) passed in run 30 on
the same layout. With the bench patch, gatesim passes all 12 runs on both
netlists and from every start, bit 3 of ``IRQ_STATUS`` and ``IRQ_ENABLE``
included. Mutants: 28 of 30 and 19 of 20 (control), as release 1.3; no
mutant of the draw fell on the new logic, so none of ERROR's set priority
(review finding E4) was drawn. The survivors are release 1.3's three.

The own checks
--------------

``make own-checks TOP_LEVEL=qra_top_error_irq``: all passed::

    flat_timing: PASS
    model_check: PASS largest difference -0.002 ns
    ok   clk insertion 3.172 ns, clk skew 0.241 ns over 16970 flops and SRAMs
    ok   hclk insertion 0.489 ns, hclk skew 0.009 ns over 120 flops and SRAMs
         (spare_7_flop0 0.448 to u_ahb.cycles[9] 0.457)
    ok   tile latency in place 1.248 to 1.471 ns
    utilization_check: PASS (52.7%, channels 10.08 um)
    scan_shift: PASS ... qra_top_error_irq chains of 3720, 3726, 3720, 3726, 1761, 119 flops
    reset_xcheck: PASS
    tm2_spacing: PASS 0 TopMetal2 shapes in qra_tile, 0 TopMetal2 shapes in qra_top
    bist_faults: PASS
    floorplan: 47 passed, 0 failed (the ECO level), 36 passed (the tile)

The same clock check on release 1.3's top in this build read clk 3.172 ns
and 0.241 ns, and hclk 0.488 ns and 0.010 ns, so the ECO moved the
``hclk`` figures by 1 ps and the ``clk`` figures not at all.

The floorplan check's new items on the ECO level::

    16 spare cells in use (inv 3, nand 4, nor 1, aoi 3, mux 2, buf 1, flop 2), 2 flops planned,
      and 684 left (inv 97, nand 96, nor 99, aoi 47, oai 50, mux 48, xor 50, buf 49, delay 50, flop 98)
    every input of the 16 spare cells in use on logic
    2 spare flops in use on chain 5 (spare_7_flop0 at 34, spare_16_flop1 at 35 of 119)

Each was seen to fail on a planted fault, and the faults check runs them:
a used spare's input put back on its tie ("spare_7_aoi0/B1 on the tie net
spare_7_low0"), a used spare flop taken off the chain ("spare_16_flop1 on
no chain") and release 1.3's layout judged as the ECO level ("0 spare cells
in use, 2 flops planned"). The reset check's bench now writes 0xF to
``IRQ_ENABLE`` after both resets; with ``IRQ_STATUS[3]``'s reset removed
from the netlist it fails ("33 unknown control samples"), where the bench
without the patch passed on the same netlist.

Masks
-----

``make gds-layers`` compares release 1.3's top GDS with the ECO's, flat,
layer by layer. Nine layers differ, all metal and via layers from Metal1 to
Metal5; every device layer, the contacts, TopVia1, TopMetal1 and the pin and
label layers are the same::

    layer    name     shapes base   shapes eco    XOR um2
    8/0      Metal1     5,583,331    5,583,336     13.369
    19/0     Via1       1,530,962    1,530,984      2.878
    10/0     Metal2     2,642,083    2,642,205    173.425
    29/0     Via2       1,029,794    1,029,900      6.901
    30/0     Metal3     1,337,999    1,338,360    600.351
    49/0     Via3         394,156      394,306      2.924
    50/0     Metal4       204,073      204,322    251.992
    66/0     Via4         198,203      198,243      1.444
    67/0     Metal5        25,485       25,550    722.422

Before and after
----------------

Release 1.3's top (run 28, ``runs/signoff.csv``) against the ECO level
(runs 30 and 31):

====================  ==============  ==============
figure                release 1.3     ECO level
====================  ==============  ==============
setup slack           +0.2009 ns      +0.2008 ns
hold slack            +0.1524 ns      +0.1524 ns
timed endpoints       10,755          10,765
registers             1,878           1,880
cell area             219,332 um2     219,332 um2
wire length           966,906 um      974,165 um
power (workload)      126.42 mW       126.43 mW
static drop           0.134%          0.134%
cells added, removed  n/a             0, 0, 0, 0
resized, moved
nets routed again     n/a             47
====================  ==============  ==============

The port-arc table of the ECO level's views (``make port-arcs`` after
``make handoff`` in this build) has ``ahb_hrdata[3]`` as the worst read
data port, 4.65 ns of clock to output against a limit of 8.2 ns (margin
+4.00 ns; release 1.3's worst read data arc was 3.68 ns).

The picture ``runs/qra_top_error_irq_region.png`` (``make pictures``)
shows the three clusters with the used spares selected and the new nets'
wires alone.
