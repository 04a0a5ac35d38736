=================
Integration notes
=================

The QR array is delivered as one hard block, ``qra_top``, with its tiles
already inside. These notes say what the chip needs to do around it.

Placement and pins
==================

The block is a rectangle about 2.5 times as wide as tall. The factor and prior
ports are on the west edge, facing the front-end linearization unit. AHB-Lite,
``hclk``, ``hresetn`` and the test ports are on the south edge, toward the
fabric. ``clk`` and ``rst_n`` enter on the north edge at the east corner,
nearest the chip's clock input pad. Signal pins are on Metal2 to Metal5.

The block's supply pins are its vertical TopMetal1 straps (``VDD`` and
``VSS``). The chip grid must join them from TopMetal2, which the block leaves
free. The static drop inside the block is at most 1% at the top level and 2%
inside the tiles, so the chip grid may drop at most the rest of the 3% that
the block's supplies allow.

Clocks and resets
=================

``clk`` is 133 MHz and ``hclk`` 66 MHz, with no phase relation. The block's
insertion delay from ``clk`` to its flops and SRAMs is at most 4.6 ns, and its
internal skew at most 0.7 ns. The port budgets are counted from the mean clock
arrival at the port registers, so the chip's constraints should use the same
reference.

``rst_n`` may be asserted at any time and is synchronized inside. ``hresetn``
must be deasserted on an ``hclk`` edge, as AHB-Lite fabrics do. The minimum
lengths are 60 ns for ``rst_n`` and 30 ns for ``hresetn``.

Test
====

Tie ``test_mode`` and ``scan_en`` low in functional use. In scan shift both
clocks run at 25 MHz. There are six chains: ``scan_in[3:0]`` run through all
tiles from west to east, ``scan_in[4]`` covers the top's ``clk`` flops and
``scan_in[5]`` its ``hclk`` flops. The SRAMs' BIST pins are tied inactive
inside the block.

Fill
====

The GDS holds filler cells but no metal or active fill. Its densities
therefore lie below the kit's minimums: over the whole block Activ is at 31%
(minimum 35%), Metal1 at 21%, Metal2 to Metal5 at 6 to 12% (minimum 35%) and
TopMetal1 at 20% (minimum 25%). The chip must add fill over the block at
assembly.

Views
=====

The hand-off holds the GDS, the LEF abstract, the netlist, Liberty at the slow
(1.08 V, 125 C), typical and fast (1.32 V, -40 C) corners, SPEF and the SDC of
each mode. ``make handoff`` builds them from the repository.
