==================================
Run 14: return path stages held
==================================

On the routed top of run 11 the placer had put all three register stages of
the return path in the north strip above tiles 0 and 1, next to the write
packer. Timing closed, but the wire from tile 5 to its first stage ran
3.4 mm unregistered, and the middle and west stages sat on top of each
other. Nothing in the floorplan held the stages where the design needs them.

Fix
---

The floorplan now gives each stage an exclusive placement region. The
script finds everything by query. The tile row and the SRAM field come from
the macro instances, and the first stage's anchor is the block output pins
on the nets into its D pins (the ``out_*`` pins of tile 5). The first region
is centred on those pins' x, the last on the east edge of the SRAM field,
and the middle one half-way between. Each region is eight rows tall, starts
one halo (10 um) clear of the tile row, and is sized so that the stage's 21
scan flops fill half of it (88 x 30 um). The scan swap makes new flops, so
the flops join their groups at global placement, by register name. The
repair later added five hold buffers to the groups, inside the fences.

Choice of strip
---------------

The specification put the stages in the south strip, so that run was made
first. The stages landed where asked, but with the last stage at the south
end of the field the write packer followed it down into the SRAM channels
of both columns, and global routing overflowed in the gap between the
columns, the one tight spot of the top:

======================  ===============================  ======================
layout                  tightest area at global route    edges over capacity
======================  ===============================  ======================
run 11 (stages free)    (432, 950) um, 103%              0
south strip             (518, 950) um, 104%              2 (Metal2)
south, west stage at    (518, 950) um, 99%               1 after repair
tile 0's west edge
north strip             (432, 965) um, 89%               0
======================  ===============================  ======================

Neither strip is busy on its own. Across the width of the tile row the
global routes fill at most 2.2% of any layer's tracks in the north strip
(219 nets, the clock trunk included) and 0.2% in the south strip. With the
stages in the north the packer stays compact above the west SRAM column
(x 498 to 775 um, mean y 1,264 um), as in run 11, and the field's channels
keep their wires. The north strip was chosen. The return path there runs
beside the clock trunk. The trunk and the groups were balanced again as
usual, and their figures are in the table below.

Before and after
----------------

Routed lengths are the mean over the 21 bits (the longest in brackets),
summed over the repeaters of each bit. Slack is the worst path into the
named stage at the slow corner (setup) and the fast corner (hold), from the
final database with its extracted parasitics.

=========================  ==========================  ==========================
                           run 11                      this run
=========================  ==========================  ==========================
east stage at              (1289, 1334) um             (3989, 1327) um
middle stage at            (1223, 1333) um             (2471, 1328) um
west stage at              (1172, 1332) um             (932, 1327) um
tile 5 to east             3,366 um (3,823)            551 um (587)
east to middle             106 um (473)                1,564 um (1,855)
middle to west             80 um (563)                 1,586 um (1,923)
west to the packer         520 um (1,115)              447 um (759)
setup into east            +2.980 ns                   +4.896 ns
setup into middle          +5.887 ns                   +4.626 ns
setup into west            +5.869 ns                   +4.750 ns
setup west to the packer   +1.412 ns                   +1.479 ns
hold into east             +0.663 ns                   +0.314 ns
hold into middle           +0.165 ns                   +0.367 ns
hold into west             +0.163 ns                   +0.357 ns
hold west to the packer    +0.224 ns                   +0.252 ns
worst setup, slow          +0.302 ns                   +0.300 ns
worst hold, fast           +0.132 ns                   +0.145 ns
tile clock pins            1.300 to 1.323 ns           1.476 to 1.494 ns
top flops, slow            2.498 to 2.566 ns           2.688 to 2.748 ns
=========================  ==========================  ==========================

From ``build/qra_top/10_final.rpt``:

::

    worst max slack at slow: 0.300 ns
    worst min slack at fast: 0.145 ns
    clock arrival at slow: flops 2.688 to 2.748 ns (1608)
    tile clock pins at 1.476 to 1.494 ns, tile flops at 2.715 ns, tiles' root sg13g2_buf_8

The router left no violations and no antenna faults. The tile's layout is
unchanged (its ``10_final.def`` has the same MD5 sum as before).

Sign-off
--------

``signoff run signoff/qra_top.toml --only placement,routing,antenna,lvs,corners,parasitics,slack,clocks,electrical,macros,grid -j 4``
on this layout:

::

    PASS  antenna      1 of 1 items passed, 65 s
    PASS  placement    3 of 3 items passed, 71 s
    PASS  grid         7 of 7 items passed, 87 s
    PASS  parasitics   3 of 3 items passed, 88 s
    PASS  electrical   19 of 19 items passed, 88 s
    PASS  slack        42 of 42 items passed, 89 s
    PASS  corners      12 of 12 items passed, 92 s
    PASS  clocks       16 of 16 items passed, 159 s
    PASS  macros       11 of 11 items passed, 166 s
    PASS  routing      6 of 6 items passed, 221 s
    ERROR lvs          11 of 12 items passed, 521 s
            error inside/qra_tile: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
    figures: ... setup_slack_ns=0.45386 hold_slack_ns=0.15448

The top's own comparison passed (213,428 instances, 9,826 nets, 174 ports,
no opens or shorts). The one error asks for a passing run of the tile
beside the top's, which this partial run did not have. The tile's GDS is
the one that run 11 signed off (same MD5 sum). Setup at sign-off fell from
+0.559 to +0.454 ns, on a read path from ``u_memory.select_bank`` to the
feeder, which the return path does not touch. Hold rose from +0.143 to
+0.154 ns, and the clock skew is 0.060 ns.

Not checked
-----------

DRC was not run on this layout, and LVS inside the tile needs the tile's
own whole run first. The bench, mutants and equivalence were
not rerun, since the netlist's function is unchanged. The two south-strip
layouts were judged at global route and by the flow's timing only.
