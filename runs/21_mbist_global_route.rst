======================================================
Run 21: memory BIST at the top, judged at global route
======================================================

Release 1.1 adds the memory BIST controller ``qra_mbist``, a compare unit
beside each bank's capture register and the BIST port of every SRAM. The
question for the layout was whether the bus to the eight BIST ports fits
beside the SRAM columns, where global routing had overflowed once in the
gap between them (run 14). The change was judged at global route, on the
top's ``8_grt`` database, against the release-1.0 layout of run 20.

First try: the wide bus
-----------------------

The first RTL drove the macros' 76 BIST inputs (enables, address, 32 data
and 32 mask bits) from 76 flops, and 32 expected-data bits went to the
compare units. ``qra_mbist`` had an exclusive region at the south edge,
ending under the east edge of the SRAM field. Its bus reached each pair
channel at the channel's open end, up the strip at the west edge for the
west column and up the strip before tile 0 for the east column, through an
entry buffer per bit and channel. Global route did not close::

    [INFO GRT-9038] Overflow: 2057 tracks on 1120 gcell edges, 1 edges short of tracks.

The overflow was 1,739 tracks on Metal2, 268 on Metal4, 25 on Metal3 and 29
on Metal5, mostly in the strip between the SRAM field and tile 0 (460) and
in the gap between the columns (391). Setup at global route read
-0.221 ns (TNS -0.525 ns) on functional read paths (``u_memory.select_bank``
to ``u_readout.beat_data[24]``), detoured around the bus. Left free, the
compare units went to the controller and took 256 read-data bits out of the
channels (575 tracks over), so they stay beside their capture registers.

Cause and fix
-------------

Every word that the test writes is solid, and every mask and expected word
is solid or alternates bit by bit, so the 76 bus wires carried only 15
distinct values. The RTL now carries one data bit and the mask's even and
odd bits, and each ``qra_sram`` wires them to its 32 ``A_BIST_DIN`` and
``A_BIST_BM`` pins; the compare units take the expected word as two bits in
the same way (commit 46ad8f6). The test and its 5,636 cycles did not
change. The layout then kept the entry buffers, with a leaf buffer for each
8 pins of the data and mask bits inside the channel, since the data bit
has 64 pins in each channel, and a buffer at the open end for the compare
results, so that they no longer cross the gap. The bus is padded for hold
on global routes, one delay cell beside each flop ahead of all branches.

Result
------

=============================  =================  ====================
figure                         release 1.0        release 1.1
=============================  =================  ====================
overflow at global route       1 track (1)        7 tracks (1)
tightest gcell area            89%                112% (2)
setup WNS / TNS at 8_grt       +0.263 / 0 ns      +0.262 / 0 ns
hold buffers added at 8_grt    48                 74
cells at 8_grt                 9,277              10,284
utilization (own check)        52.1%              52.4%
delay cells on the BIST bus    n/a                14, one per bit (3)
=============================  =================  ====================

(1) the last iteration of the flow's global route (GRT-9038); its final
report puts 7 tracks over on Metal3 and Metal5, all on gcell edges with
free tracks (GRT-9010), and 0 for release 1.0. Placements of earlier trials
gave 3 to 28 tracks. Detailed routing finished with no violation.

(2) the mouth of the west column's upper channel at the gap (432 to 461,
965 to 994 um), the same gcells as in release 1.0. The read multiplexer and the compare units now pack there.

(3) counted on ``10_final.def``: 14 of the 15 bus bits have one
``sg13g2_dlygate4sd3_1`` beside their flop with every SRAM pin behind it,
and ``bist_enable`` needs none. Hold repair added nothing on any branch.

Congestion maps of the SRAM field, from 50% up, before and after
(``scripts/congestion_picture.tcl`` on each ``8_grt.def``; the one after is
byte for byte the ``8_grt.def`` of run 22):

.. image:: run21_congestion_before.png
.. image:: run21_congestion_after.png

Mean congestion rose in the strip east of the SRAM field from 59% to 77%
(gcells at 90% or more: 7 to 182) and in the west column's upper channel
from 74% to 79%, and fell in the gap between the columns from 84% to 80%.
The strip east of the field also holds 95 cells of the write packer
(``u_return``), which the placer moved there from its place above the field
in release 1.0. That is a placement effect of the new region, not of the
RTL; a region for the packer is the likely fix and was not tried.

The routed layout of the same files met timing in the sign-off's timing and
layout checks (setup +0.549 ns, hold +0.154 ns, all 15 checks passed) before
the release run (run 22). The controller's region is 788.16 7.56 942.72
158.76 um and holds 479 cells.

Not checked here
  The floorplan check passes on the placed top (37 items, among them "608
  BIST inputs of the SRAMs driven from the open ends") but does not finish
  on routed databases; the make target runs it on the tile only.
