=================
Integration notes
=================

The QR array is delivered as one hard block, ``qra_top``, with its six tiles
and eight SRAMs already inside. It is 4,074.24 x 1,640.52 um and runs on two
clocks, ``clk`` at 133 MHz for the computation and ``hclk`` at 66 MHz for its
AHB-Lite slave. These notes say what the chip has to do around it.

Placement and pins
==================

The block is placed as it is drawn, without rotation or mirroring, so that
the factor and prior ports face the front-end linearization unit on the west
and the AHB-Lite port faces the fabric on the south. Its pins sit on the
boundary, 0.72 um deep, at a pitch of 1.92 um.

=======  =========  ================  =================================================
edge     layer      along the edge    ports
=======  =========  ================  =================================================
west     Metal3     y 1,324 to 1,465  ``factor_*``, ``prior_*``
south    Metal4     x 527 to 695      ``hclk``, ``hresetn``, ``ahb_*``
south    Metal4     x 696             ``irq`` (release 1.2)
south    Metal4     x 1,017 to 1,020  ``mbist_done``, ``mbist_fail``, ``mbist_start``
south    Metal4     x 1,052 to 1,066  ``test_mode``, ``scan_en``, ``scan_in[5:0]``
south    Metal4     x 3,906 to 3,916  ``scan_out[5:0]``
north    Metal4     x 3,951 to 3,953  ``rst_n``, ``clk``
=======  =========  ================  =================================================

The outline and every pin, layer and rectangle, are those of release 1.2's
abstract, so a chip floorplan made for release 1.2 takes release 1.3
unchanged.

The abstract obstructs Metal1 to Metal5 and TopMetal1 over the whole block,
so the chip routes over it on TopMetal2 only. The block's own TopMetal1
carries nothing but its supply pins.

Supply
======

``VDD`` and ``VSS`` are the block's vertical TopMetal1 straps, 4 um wide, 101
of ``VDD`` and 102 of ``VSS`` at a pitch of 40 um each, from y 7.34 to
1,633.18 um. The chip grid joins them from horizontal TopMetal2 straps,
with vias on the straps. The obstruction on TopMetal1 overlaps these pins,
as it does in the tiles' abstract on Metal5, where the block's own grid
joins the tiles in the same way.

The static drop allowed on each rail is 3% (36 mV at 1.2 V), of which the
tiles take 2.0% and the top level 1.0%. Sign-off measures each level with
ideal supplies at its own pins (run 37):

=========  ==========  =================  ======
level      worst rail  drop               share
=========  ==========  =================  ======
qra_tile   ``VDD``     1.41 mV (0.117%)   2.0%
qra_top    ``VDD``     2.29 mV (0.191%)   1.0%
=========  ==========  =================  ======

At a tile cell the two drops add, to at most 3.7 mV (0.31%). Measured against the whole 3%, that leaves 32.3 mV (2.69%) for the chip grid from the pads to the block's TopMetal1 pins.
On the planned shares the block takes all of the 3%, so a chip that books its own grid against the same 3%
should book the measured figures and not the shares.

During a memory test all eight SRAMs are accessed in every cycle, some
eight times their load in an update. The sign-off's power and drop checks
take one activity, the bench's workload run, so the test's figures come
from the same two checks run once more, by us and outside the sign-off, with
the test as the workload (``make power-bist``, the first test of run
``sizes``, 163 to 203 us, which ``make signoff`` runs on the top it
builds). The update's row is the sign-off's figure and the test's row is
our own. Both count each tile at the 17.24 mW of its
own workload run, although the tiles are idle during a test, so the test's
figures are on the high side. Both are at the typical corner, on the top of
release 1.5.1 (run 37):

=================  ==========  ======================
activity           power       worst static drop
=================  ==========  ======================
update (workload)  126.5 mW    2.29 mV (0.191%), VDD
memory test        153.0 mW    2.31 mV (0.192%), VDD
=================  ==========  ======================

Power states
  From release 1.5 the block stops its compute clock inside between
  updates and tests (specification, "Clock stop between updates"). The
  chip keeps ``clk`` and ``hclk`` running, and needs no power-state
  handshake: a START or a BIST start wakes the block, which answers at the
  same edges as before. The states, at the typical corner:

  ==========  ===========================================  ==========
  state       when                                         power
  ==========  ===========================================  ==========
  idle        from 16 ``clk`` edges after an update or     1.1 mW
              test ends to the next request
  update      from START to 16 edges after the last        126.5 mW
              prior beat is taken
  test        from a BIST start to 16 edges after          153.0 mW
              ``mbist_done`` rises
  ==========  ===========================================  ==========

  Idle is measured over 25 us after an update with both clocks running and
  a STATUS read each microsecond (``make power-idle``, run 35), with each
  tile at its leakage. Release 1.4 read 30.5 mW in the same window (run
  33). The block is idle for over 99% of the time at a few keyframes a
  second, so its mean power is near the idle figure plus 126 mW times the
  share of time spent in updates (about 134 us each).


Clocks
======

``clk`` and ``hclk`` have no phase relation, and the chip must time them as
asynchronous. Every path between them inside the block ends in a
synchronizer or is sampled under one.

The port budgets count from the mean clock arrival at the block's port
registers, not from its clock pins. That arrival is what the chip should
give its own registers that talk to the block:

=====  ======  =======  =========  =======
clock  corner  mean     insertion  skew
=====  ======  =======  =========  =======
clk    slow    3.54 ns  3.90 ns    0.24 ns
clk    typ     2.27 ns
clk    fast    1.55 ns
hclk   slow    0.53 ns  0.57 ns    0.02 ns
hclk   typ     0.33 ns
hclk   fast    0.22 ns
=====  ======  =======  =========  =======

The figures are those of run 37, the release run: the means from the
sign-off's clock check, insertion and skew from the own clock check. Inside the block,
``clk`` runs from the pin along the north strip to a clock gate in the
middle of the strip, which stops the clock of everything but a small wake
set between updates. The gate and the feed to it put the mean 0.70 ns later
than in release 1.4 (2.84 ns at the slow corner). Insertion and skew are measured from the
``clk`` pin to every flop and SRAM clock pin of the block, tiles, spare
flops and the SRAMs' ``A_BIST_CLK`` included (the 4.6 ns and 0.7 ns
targets). The chip therefore delivers ``clk`` to the block's pin about
3.54 ns ahead of its
own registers on the factor and prior ports at the slow corner, for example
by treating the pin as a clock sink with the insertion that the Liberty
views give (``min_clock_tree_path`` and ``max_clock_tree_path`` of
``clk``). ``hclk`` needs the same at 0.53 ns.

If the chip instead clocks the block's pin at the same time as its own
registers, the block's insertion is taken from the chip. The figures that
follow are those of release 1.0 (run 19), whose mean ``clk`` arrival was
0.11 ns earlier than release 1.2's. ``prior_data``
then leaves the chip 1.7 ns at the slow corner rather than 3.4 ns, and every
``clk`` input must be held for up to 2.0 ns after the pin's edge at the slow
corner and 0.9 ns at the fast one, against the 0.1 ns that the budgets ask.
Release 1.5.1's mean ``clk`` arrival is 0.70 ns later than release 1.4's,
and these figures grow by about as much.

Resets
======

Both resets are active low.

``rst_n`` may be asserted at any time. It is taken into each domain through
a reset synchronizer, so it needs no timing relation to either clock. It
must be held low for at least 60 ns, which covers the synchronizers of both
clocks. The compute domain leaves reset within 3 ``clk`` edges of its
release, and ``STATUS.RESET`` clears at the third ``hclk`` edge, or the
fourth when the synchronizer's release meets an edge.

``hresetn`` must be released on an ``hclk`` edge, as AHB-Lite fabrics do,
within the port budget of the other AHB inputs (6.8 ns after the edge). It
must be held low for at least 30 ns (2 ``hclk`` cycles). Both resets
together need 60 ns. During scan shift both are held high, and with
``test_mode`` high every flop takes its reset straight from the port.

Test
====

``test_mode`` and ``scan_en`` are tied low in functional use. In scan shift
both are high, both clocks run at 25 MHz, and every clock gate is open, the
run gate of release 1.5 among them. The block has six mux-D chains:

=====  ===============================  =====  ======  ==========================
chain  ports                            clock  length  contents
=====  ===============================  =====  ======  ==========================
0      ``scan_in[0]``, ``scan_out[0]``  clk    3,720   tiles 0 to 5, west to east
1      ``scan_in[1]``, ``scan_out[1]``  clk    3,726   tiles 0 to 5, west to east
2      ``scan_in[2]``, ``scan_out[2]``  clk    3,720   tiles 0 to 5, west to east
3      ``scan_in[3]``, ``scan_out[3]``  clk    3,726   tiles 0 to 5, west to east
4      ``scan_in[4]``, ``scan_out[4]``  clk    1,767   the top's ``clk`` flops
5      ``scan_in[5]``, ``scan_out[5]``  hclk   138     the top's ``hclk`` flops
=====  ===============================  =====  ======  ==========================

A full load of the longest chain takes 3,726 shift cycles, 149 us at 25 MHz.
Chains 0 to 3 leave each tile through a lockup latch that is open while
``clk`` is low, so ``scan_out[3:0]`` change after the falling edge and must
be strobed late in the cycle. ``scan_out[5:4]`` change after the rising
edge.

The spare flops (see `Spare cells`_) are on no chain. Their data is tied
low and their outputs drive nothing, so the chip's test patterns can
ignore them.

SRAM test
---------

The block tests its eight SRAMs itself, with a March test through each
macro's BIST port (specification, "Memory BIST"). A test takes 5,636
``clk`` cycles, 42.3 us at 133 MHz, and covers all 256 words of every bank
in parallel. It finds stuck-at, transition, address decoder and unlinked
coupling faults, with a solid and a physical checkerboard background, and
faults of the write mask. It does not find retention faults (it has no
pause), neighbourhood pattern-sensitive faults, linked faults or
read-disturb faults, and it does not reach the macro's functional inputs or
the port select inside the macro. The logic around the SRAMs is covered by
scan.

From a tester
  Hold ``mbist_start`` low for at least 3 ``clk`` cycles, raise it, and
  wait for ``mbist_done``. The test starts on the third or fourth ``clk``
  edge after the rise and ``mbist_done`` rises 5,636 cycles later, so
  5,700 cycles are enough. The result is ``mbist_fail``: low is a pass.
  Both pins hold until the next start or ``rst_n``. ``mbist_start`` may stay
  high; a level held through a reset starts nothing. ``clk`` must run at
  its functional frequency or slower, and ``rst_n`` must be high. The
  tester needs the three pins and, to read which bank failed, AHB-Lite
  access to ``BIST_STATUS`` and ``BIST_FAIL``.

From firmware
  Write 1 to ``BIST_CONTROL`` and poll ``BIST_STATUS`` until BUSY is 0. DONE
  is then 1, and FAIL, the bank bits and ``BIST_FAIL`` (word, bank and March
  element of the first failing read) hold the result. A START while an
  update runs is refused and reads back as DONE, FAIL and REFUSED, so
  firmware must not start a test during an update. An update started during
  a test waits for the test to end, which adds up to 42.3 us to it. The SRAM
  contents are undefined after a test; the next update loads its rows
  first, so no data is lost that an update needs.

In functional use ``mbist_start`` is tied low if the chip has no test
controller.

Interrupt
=========

From release 1.2 the block has a level interrupt, ``irq``, active high, for
the chip's interrupt controller. It comes from a flop on ``hclk``, and its
pin sits on the south edge one pin pitch east of ``ahb_hresp`` (x 696.4 um,
Metal4). It is timed like the AHB outputs: it is valid 6.8 ns before the
next ``hclk`` edge at the chip's registers, counted from the mean ``hclk``
arrival below. The interrupt controller samples it on ``hclk``, or on
another clock through its own synchronizer. ``irq`` is low while
``hresetn`` is asserted and carries no meaning in test mode.

Firmware uses it in place of polling ``STATUS`` and ``BIST_STATUS``:

1. After ``hresetn``, write 1 to the bits of ``IRQ_ENABLE`` that it wants:
   bit 0 for the end of an update (UPDATE), bit 1 for the end of a memory
   test (BIST), bit 2 for a compute reset (RESET), and from release 1.4 bit
   3 for every refused write (ERROR).
2. Start an update or a test as before.
3. On the interrupt, read ``IRQ_STATUS``, write the bits that it read back
   to ``IRQ_STATUS`` to clear them, and then read ``STATUS``,
   ``BIST_STATUS`` and ``CYCLES`` as before. A bit that an event sets again
   in the cycle of the clear stays set, so the interrupt comes back and no
   end is lost.

UPDATE is set by the normal end of an update and also by every refused
START, which sets ``STATUS.ERROR`` at the same time, so firmware waiting on
the interrupt learns of a start that never ran. A size write refused
during an update sets ``STATUS.ERROR`` but not UPDATE. From release 1.4,
ERROR is set in every cycle in which ``STATUS.ERROR`` is set: by each
refused START, with UPDATE, and by each size write refused during an
update, alone. An accepted START sets no ERROR. Firmware that enables only
ERROR hears of every refusal and of nothing else. BIST is set once per
test, and by a START of ``BIST_CONTROL`` that is refused because an update
runs. RESET is set when ``rst_n`` stops the compute domain, which ends a
running update or test without DONE. ``hresetn`` clears both registers, so
firmware enables the interrupt again after it. The registers and every case
in which requests meet are in the interface description.

Spare cells
===========

From release 1.3 every tile and the top hold clusters of spare cells, so
that a later fix can change only the metal and via layers (specification,
"Spare cells"). A cluster holds 19 cells, two scan flops among them, with
every input on a tie cell of the cluster and every output open. Their
instances are named ``spare_<k>_<role><i>`` and appear in the netlist like
any other cell. The chip needs to do nothing for them. The spare flops are
sinks of the block's clock trees and are counted in the clock figures
above, and apart from their clock load the clusters draw only leakage. A
later release that uses spares keeps the outline, the pins and the
abstract, and hands over a new GDS, netlist, timing views and parasitics.

Release 1.4 was such a release: its error interrupt used 16 spares of the
top and new wires. Release 1.5 is a new spin of the top, whose spare pass
placed 52 clusters afresh, none used. Its ``clk`` spare flops are clocked
behind the clock gate that stops the compute clock, so a later change in
metal cannot add a flop to the wake set that runs while the block is idle.

Fill
====

The GDS holds filler cells but no metal or active fill, so the chip must add
fill over the block at assembly. Without it the top of release 1.0 read
Activ 31%, Metal1 21%, Metal2 to Metal5 6 to 12% and TopMetal1 20% (run
10), and the block draws no TopMetal2.

Over the block the chip's fill must meet these density rules of the kit
(SG13G2 Layout Rules, Rev. 0.4, sections 5.6 to 5.26):

=========================  =========================  ==========
rule                       layer and area             limits
=========================  =========================  ==========
AFil.g, AFil.g1            Activ, whole chip          35 to 55%
AFil.g2, AFil.g3           Activ, any window          25 to 65%
GFil.g                     GatPoly, whole chip        at least 15%
M1.j, M1.k, Mn.j, Mn.k     Metal1 to Metal5, chip     35 to 60%
MFil.h, MFil.k             Metal1 to Metal5, window   25 to 75%
TM1.c, TM1.d               TopMetal1, whole chip      25 to 70%
TM2.c, TM2.d               TopMetal2, whole chip      25 to 70%
=========================  =========================  ==========

A window is 800 by 800 um, and the kit's density deck steps the windows by
400 um. The block is 4074 by 1641 um, so at least 16 windows lie wholly
inside it, and there the window rules must be met by fill inside the block.
Fill keeps 0.42 um from other metal on Metal1 to Metal5 (MFil.c) and 3 um on
TopMetal1 and TopMetal2 (TM1Fil.c, TM2Fil.c). Note that the kit's own fill
script, with 1.5 to 2 um between its shapes, leaves Metal2 and Metal3 of the
tiles near 23%. A fill of 1 um shapes at the minimum spacings (MFil.a1,
MFil.b) brought every metal layer of both levels to 35 to 58%, and every
window of the top above 25%.

That fill costs the block the setup slack below, at the slow corner, and
moves hold by at most 17 ps. The tile's figures are those of run 16 and the
top's come from the same probe on the layout of run 19 (``make fill-cost``),
release 1.0's top. All slack stayed positive. The probe has not been run
again since, so it has not seen the layout of release 1.3.

==========  =================  ==============  ===========
level       check              without fill    with fill
==========  =================  ==============  ===========
qra_tile    setup, flops       +0.122 ns       +0.054 ns
qra_tile    setup, ports       +0.066 ns       +0.054 ns
qra_tile    hold, fast corner  +0.051 ns       +0.056 ns
qra_top     setup              +0.303 ns       +0.097 ns
qra_top     setup, flops       +0.310 ns       +0.097 ns
qra_top     hold, fast corner  +0.145 ns       +0.144 ns
==========  =================  ==============  ===========

These figures are estimates. Our extraction takes fill as grounded metal,
while real fill floats: it adds less capacitance to ground but couples
neighbouring wires, so the figures are no strict bound. Activ and GatPoly
fill were not placed, and their effect on timing is not measured. The chip's
sign-off extraction with its own fill gives the final figures.

Timing views
============

The Liberty views describe each level as one cell at the slow (1.08 V,
125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C) corners, with the
SRAMs and tiles inside the top timed at the same corner. They are written in
the functional clocking with ``scan_en`` left free, so the scan ports have
arcs too. Every arc is referred to the block's clock pin and so includes the
insertion above.

The table compares the port arcs of release 1.5.1's top (run 37) with the
port budgets, for the worst port of each group. It is generated by ``scripts/port_arcs.py`` (``make port-arcs``) from
that level's slow and fast views, its functional constraints and its routed
layout. A setup time at an input, with the mean arrival added, must be no
larger than the period less the input budget, and a clock-to-output delay,
with the mean arrival taken off, no larger than the period less the output
budget. Setup and clock-to-output are read from the slow view and hold from
the fast view, with 0.1 ns slews and 20 fF of load. Hold at an input, with
the mean arrival taken off, must be no larger than the 0.1 ns that the chip
holds its data, and the fast clock-to-output, with the mean arrival taken
off, at least 0.

The mean arrival is taken at the register that the constraints name as the
reference of each clock's port delays, timed on the routed level with its
own extracted parasitics. It is 3.555 ns at the slow corner and 1.548 ns
at the fast one for ``clk``, and 0.531 ns and 0.220 ns for ``hclk``. Sign-off
extracts the layout afresh, so its means differ a little. On release 1.0's
layout they were 0.012 ns (``clk``) and 0.002 ns (``hclk``) earlier, which
moves no margin by more than 0.02 ns. ``irq`` has the budget of the other
AHB outputs. With the ERROR interrupt synthesized from the RTL again, the
read data and AHB inputs are back near release 1.3's arcs (release 1.4
read them through spare cells). ``ahb_hreadyout`` and ``ahb_hresp`` are
constant and have no arcs.

=================================  =====  ======  =====  =======  ======  ===========
ports                              clock  budget  limit  arc      margin  hold
                                          (ns)    (ns)   (ns)     (ns)    margin (ns)
=================================  =====  ======  =====  =======  ======  ===========
``factor_valid``, ``factor_data``  clk    3.0     4.5    0.04 s   +0.91   +0.46
``factor_ready``                   clk    3.0     4.5    5.03 o   +3.03   +0.45
``prior_ready``                    clk    3.4     4.1    -0.14 s  +0.69   +0.49
``prior_valid``, ``prior_data``    clk    3.4     4.1    6.59 o   +1.07   +0.36
AHB-Lite inputs, ``hresetn``       hclk   6.8     8.2    2.37 s   +5.30   +0.31
``ahb_hrdata``                     hclk   6.8     8.2    3.84 o   +4.90   +0.30
``irq``                            hclk   6.8     8.2    1.03 o   +7.70   +0.21
=================================  =====  ======  =====  =======  ======  ===========

(s: setup time, o: clock-to-output delay)

The views leave out the block's bounds on paths between ``clk`` and
``hclk`` and from ``hresetn`` to ``clk``, because those name a clock as
their end. The arcs that remain between the two clocks belong to the
synchronizers and need no timing in the chip once the clocks are declared
asynchronous. ``rst_n`` has arcs only to its reset synchronizers.

Hand-off
========

``make handoff`` builds the tile and the top from the repository and
gathers the hand-off into ``build/handoff``, with an ``MD5SUMS`` file.
Release 1.5.1 hands over release 1.3's tile, byte for byte, and a new top
built from the RTL, both built by its release run (run 37 in ``runs/``). The
top's outline, pins and abstract are release 1.2's, as before, but its
placement, clock tree and routing are new, so every mask of the top
changes against release 1.5.

=========================  =====  ===============================================
file                       level  use
=========================  =====  ===============================================
``qra_top.gds``            top    layout for chip assembly, tiles and SRAMs in it
``qra_top.lef``            top    abstract for the chip floorplan and routing
``qra_top.v``              top    netlist for chip timing, simulation and LVS
``qra_top_slow.lib``       top    timing view, slow corner
``qra_top_typ.lib``        top    timing view, typical corner
``qra_top_fast.lib``       top    timing view, fast corner
``qra_top_slow.spef``      top    parasitics, slow extraction (+12% capacitance)
``qra_top_nominal.spef``   top    parasitics, nominal extraction
``qra_top_fast.spef``      top    parasitics, fast extraction (-12% capacitance)
``qra_top_func.sdc``       top    constraints of the functional mode
``qra_top_shift.sdc``      top    constraints of scan shift
``qra_tile.gds``           tile   layout, placed six times in the top
``qra_tile.lef``           tile   abstract, as the top reads it
``qra_tile.v``             tile   netlist, for flat timing of the top
``qra_tile_slow.lib``      tile   timing view, slow corner
``qra_tile_typ.lib``       tile   timing view, typical corner
``qra_tile_fast.lib``      tile   timing view, fast corner
``qra_tile_slow.spef``     tile   parasitics, slow extraction
``qra_tile_nominal.spef``  tile   parasitics, nominal extraction
``qra_tile_fast.spef``     tile   parasitics, fast extraction
``qra_tile_func.sdc``      tile   constraints of the functional mode
``qra_tile_shift.sdc``     tile   constraints of scan shift
=========================  =====  ===============================================

The SPEF corners pair with the Liberty corners of the same name, the nominal
extraction with the typical view. The SDC files are written from the
project's constraints on the routed layout, one per mode, with every
variable resolved. Their port delays refer to a register clock pin near the
mean arrival (``-reference_pin``), so they are read with the netlist and the
SPEF, not with the Liberty views alone.

Up to release 1.2 the tile's GDS alone had two Metal2 shapes at its outer
pins with an area of 0.1449 um2, against the minimum of 0.144 um2 (M2.d).
They passed, and in the top the wire that joins each of these pins adds
metal to the shape. In release 1.3 seven Metal2 shapes at the tile's outer pins have 0.1449 um2, and the smallest Metal2 shape of the tile 0.1444 um2, against the same minimum; they pass.
