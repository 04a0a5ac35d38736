===================================
Run 18: hand-off views and SDC
===================================

``make handoff`` on the layouts of run 11, first in this checkout and then
with an empty build folder (``BUILD_ROOT=build/clean``). In this checkout the
stages of both levels were redone once and gave the same DEF and GDS as
run 11, byte for byte. From the empty folder, synthesis, layout, views and
constraints of both levels took 5 min 50 s, and all 22 files of the
hand-off had the same checksums as in this checkout. The integration notes
list the files.

Top timing views
================

The top's Liberty views were written from a session that read only the
standard cells, so the SRAMs and tiles had no timing inside it. Every path
through a tile dropped out of the view. ``scan_in[3:0]`` and
``scan_out[3:0]``, whose chains run only through the tiles, had no arc at
all, and the clock tree attributes of ``clk`` counted the top's own flops
alone. The view script now reads the macros' Liberty at the view's corner,
the typical SRAM and tile views included. The tile has no macros, and its
views came out the same as before:

::

    b79c044aa52a706f70b038e2ba2747b1  qra_tile.lef
    ca540d6e6bcdbf5f669de20c16c904d8  qra_tile_slow.lib
    8c8c63133298e92208d533bdfe00f474  qra_tile_typ.lib
    8cedd52f0a62e107510acdad88637723  qra_tile_fast.lib

Changes in the top's slow view, at 0.1 ns slews and 20 fF:

===================================  ===========  ==========
arc                                  before (ns)  after (ns)
===================================  ===========  ==========
``scan_out[3:0]``, falling ``clk``   none         3.86
``scan_in[3:0]``, setup and hold     none         -0.65, 1.89
``scan_en`` setup to ``clk``         1.29         1.96
``clk`` ``min_clock_tree_path``      2.42         2.34
``clk`` minimum high pulse           0.43         0.67
===================================  ===========  ==========

The other port arcs did not change. Every arc is referred to the ``clk``
pin and includes the block's insertion, so we compare them with the budgets
after moving them to the mean arrival at the port registers (2.531 ns at
slow and 1.106 ns at fast for ``clk``, 0.406 ns and 0.174 ns for ``hclk``,
run 11). All groups meet:

=================  =====  =====  ========  =======  =======  ===========
ports              clock  limit  slow arc  at mean  margin   fast hold
                          (ns)   (ns)      (ns)     (ns)     margin (ns)
=================  =====  =====  ========  =======  =======  ===========
factor in          clk    4.50   0.571 s   3.102    +1.398   +0.280
``factor_ready``   clk    4.50   3.940 o   1.409    +3.091   +0.454
``prior_ready``    clk    4.10   0.208 s   2.739    +1.361   +0.331
prior out          clk    4.10   5.266 o   2.735    +1.365   +0.280
AHB in             hclk   8.20   1.509 s   1.915    +6.285   +0.289
``ahb_hrdata``     hclk   8.20   3.033 o   2.627    +5.573   +0.303
``scan_en``        clk    6.00   1.957 s   4.488    +1.512   +0.388
``scan_in[4:0]``   clk    6.00   -0.650 s  1.881    +4.119   +0.330
``scan_in[5]``     hclk   12.00  0.475 s   0.881    +11.119  +0.317
``scan_out[3:0]``  clk    6.00   7.613 o   5.082    +0.918   +4.135
``scan_out[4]``    clk    6.00   4.563 o   2.032    +3.968   +0.698
``scan_out[5]``    hclk   12.00  2.405 o   1.999    +10.001  +0.694
=================  =====  =====  ========  =======  =======  ===========

(s: setup, o: clock-to-output, counted from the rising edge; the scan
budgets are a fifth of the functional period, as in the constraints.)

Read against the ``clk`` pin alone, ``prior_data`` at 5.27 ns and
``scan_out[3:0]`` at 7.61 ns exceed the period less their budgets, and the
hold arcs at the ``clk`` inputs reach 1.99 ns at slow and 0.93 ns at fast.
That is the block's 2.5 ns insertion and no fault of the view, so the
integration notes give the clock arrival the chip must assume.

Abstract
========

The top's LEF was read against the specification and left unchanged. The
pins lie on the edges and layers that the floorplan gives (west on Metal3,
south and north on Metal4). ``VDD`` and ``VSS`` are 101 and 102 TopMetal1
straps. The obstruction covers the whole block on Metal1 to Metal5 and on
TopMetal1, where it overlaps the supply pins, as the tile's Metal5
obstruction overlaps its pins, which the top's grid joins without fault.

Constraints by mode
===================

``flow/mode_sdc.tcl`` reads each level with its parasitics, applies the
project's SDC in mode ``func`` or ``shift`` and writes it out resolved, so
the file needs neither the project's variables nor the sign-off command's
SDC procedures. Read back on the routed database with the parasitics of both
corners, each generated file gives the same worst slacks as the project's
SDC. These are the layout tool's own timing figures, not those of sign-off:

========  =====  ===================  ===================
level     mode   setup, slow (ns)     hold, fast (ns)
========  =====  ===================  ===================
qra_tile  func   0.0000 (latch)       0.0456
qra_tile  shift  0.0000 (latch)       0.0456
qra_top   func   0.3064               0.1325
qra_top   shift  6.1506               0.1325
========  =====  ===================  ===================

An unknown mode fails the rule (``qra_tile.sdc: unknown mode capture``)
and writes nothing.

Not done
========

The views were not read by another vendor's tools. The SRAM test that the
integration notes describe has not been run, and no pattern set for it
exists. The clock pins of the LEF are marked ``USE SIGNAL`` at both levels.
