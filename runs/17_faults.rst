=========================================
Run 17: planted faults in the own checks
=========================================

Until now no run showed the project's own checks failing, and the sign-off
``faults`` check had nothing to judge at either level. Each level's
configuration now lists a ``[[fault]]`` for every own check that reads that
level. The sign-off command copies the project and its build, plants the
fault, and wants the command to pass on the clean copy and to fail with the
given message on the damaged one.

Most faults damage a built file of the copy, so no layout is redone. The
scripts that do it are in ``tests/faults/``. The floorplan check and the
stage checks rebuild the tile through stitching before they read it (about
ten seconds, since each stage's stamp holds the absolute path of the
constraints and every stage is redone in a copy). A damaged DEF would be
overwritten there, so those two faults are patches of a source instead.

Faults
======

Seconds are for the damaged command alone, run by hand on a copy of the
build. The clean commands take 31 s (flat timing), 37 s (model check), 21 s
(clock check), 10 s (utilization), 14 s (scan shift), 2 s (reset), 5 s
(TopMetal2), 8 s (floorplan) and 10 s (CI flow with stage checks).

========  =============  ========================================  ========================================================  ===
level     check          damage                                    message                                                   s
========  =============  ========================================  ========================================================  ===
qra_tile  flat timing    every capacitance of the tile's slow      ``flat_timing: FAIL func setup at slow -0.334 ns``        36
                         SPEF times 1.5
qra_tile  model check    ``out_valid`` 150 ps later in the tile's  ``22 slacks over 0.100 ns in func at slow``, the first    29
                         slow view                                 ``g_tile[0].u_tile/out_valid setup -0.158``
qra_tile  clock check    capacitance and resistance of the tile's  ``FAIL latency from clk to 2482 flops 1.498 to 1.826 ns,  20
                         clock nets times 3 in its slow SPEF       limit 1.0 to 1.6``
qra_tile  utilization    the 50 northern rows dropped from the     ``utilization_check: FAIL qra_tile utilization 73.5%``    8
                         final DEF
qra_tile  scan shift     the first scan flop's ``SCD`` tied low    ``scan_shift: FAIL qra_tile chain 1 after 209 flops: no   7
                         in the routed netlist                     way on from net ...``
qra_tile  TopMetal2      two 6 um lines 4.5 um apart over 100 um   ``tm2_spacing: FAIL 1 TopMetal2 spacings under 5.0 um in  10
                         in the final GDS                          qra_tile``
qra_tile  floorplan      patch: east pin column at 0.45 of the     ``FAIL design: 21 in_* pins at the offsets and layers of  14
                         edge instead of 0.5                       out_*: 21 apart``
qra_tile  stage and log  patch: ``in_kinds[*]`` for                ``FAIL unmatched constraint: 6 messages``, also ``FAIL    17
                         ``in_kind[*]`` in the constraints         unconstrained endpoints: 2``
qra_top   flat timing    every capacitance of the top's slow SPEF  ``flat_timing: FAIL func setup at slow -3.265 ns``        34
                         times 2
qra_top   model check    the top's fast SPEF removed               ``model_check: FAIL no parasitics of qra_top (flow        34
                                                                   10_final) at fast``
qra_top   clock check    resistance of the wire into tile 5's      ``FAIL tile clock pins 1.300 to 1.700 ns, spread          27
                         ``clk`` times 1000 in the slow SPEF       0.400``, also skew 0.850 ns
qra_top   utilization    tile 5 moved 20 um east in the final DEF  ``utilization_check: FAIL channels between tiles 10.08    8
                                                                   to 30.08 um, limit 15``
qra_top   scan shift     the input buffer of ``scan_in[5]``        ``chain 5: 0 of 64 bits arrived after 69 cycles``,        10
                         turned into an inverter                   ``scan_shift: FAIL qra_top shift simulation failed``
qra_top   reset          reset of the prior FIFO's ``pop_valid``   ``prior_valid is x``, ``reset_xcheck: FAIL netlist: 48    2
                         flop tied off in the synthesized netlist  unknown control samples``
qra_top   TopMetal2      two 6 um lines 4.5 um apart over 100 um   ``tm2_spacing: FAIL 1 TopMetal2 spacings under 5.0 um in  10
                         in the final GDS                          qra_top``
========  =============  ========================================  ========================================================  ===

The scan faults are meant to reach both halves of that check. A cut chain
is found by the trace, before any simulation. An inverted input passes the
trace, which counts inversions, and the simulation then sees every bit of
chain 5 arrive inverted.

Sign-off lines
==============

``signoff run CONFIG --only faults -j 4``::

   qra_tile  PASS  faults       8 of 8 items passed, 66 s
   qra_top   PASS  faults       7 of 7 items passed, 79 s

Each item reads "the command exited with 2 and printed" the message above.

What is not covered
===================

The reset check, as it first stood, read the tile's synthesized netlist but
could not see a fault in it. With every one of the 2,490 resets of that
netlist tied off, it still passed, because the bench watched only the top's
control outputs and no tile output reaches them while the block is idle. So
the tile had no reset fault until the tile bench below was added.

The top's model check fault is a missing extraction, not a wrong model. The
comparison of views and flat timing shares every file of the top, and even
with the capacitance of the 105 stream nets between tiles raised 40 times
the largest difference stayed at -0.003 ns. So no damage to the top alone
can separate the two sides.

The floorplan check is run by make on the tile alone. The script knows the
top too, and on the top's placed DEF it passes 35 of 35 items. On the top's
stitched DEF, which is what the make target reads for the tile, it fails
one (834 cells inside the 10 um SRAM halo, before legalization). No fault
is listed for the top.

A build of over 3 GB is copied only in part, so every fault names in
``needs`` the large built files that its command reads. Where a sign-off
export of the tile's netlist or parasitics is newer than the layout, the
checks read that instead, and the builds damage it as well.

Reset check on the tile
=======================

The gap above is closed by a second bench. The reset check now also runs
the tile alone (``tb/qra_tile_reset_tb.sv``), on the RTL and on the tile's
synthesized netlist, from an all-X start with every input idle. ``rst_n`` is
held low for 60 ns and released just after a ``clk`` edge, as the top's
synchronizer does. The outputs are sampled before every rising edge, 8 in
reset and 40 after it. ``out_valid``, ``out_first``,
``out_last`` and both bits of ``out_kind`` must never be X or Z, and
``out_data`` and ``scan_out`` are only listed. The top's bench is unchanged
and still runs on the top's netlist with the synthesized tile. On the clean
build the whole check, four simulations, takes about 1 s and lists
``out_data`` as unknown (``0000xxxx``), which is expected because it is
qualified by ``out_valid``.

The new tile fault ties off the reset of the ``out_last`` flop in the tile's
synthesized netlist. That flop only loads on a valid beat, so it stays X
while the tile is idle. The top's bench still passes on this netlist, and
the tile's bench fails. We also tried two other damages by hand, with
``--netlists`` and ``--rtl`` on scratch copies.

==========================================  ============  ===========================================
damage                                      top's bench   tile's bench
==========================================  ============  ===========================================
none                                        PASS          PASS
reset of ``out_last`` tied off (the fault)  PASS          ``FAIL tile netlist: 48 unknown control
                                                          samples``, ``out_last is x at 1.88 ns``
reset of ``out_valid`` tied off             PASS          ``FAIL tile netlist: 1 unknown control
                                                          samples``, X only before the first edge
all 2,490 resets tied off                   PASS          ``FAIL tile netlist: 240 unknown control
                                                          samples``, all five outputs X throughout
``out_kind`` reset removed from the RTL     PASS          ``FAIL tile rtl: 96 unknown control samples``
==========================================  ============  ===========================================

``signoff run CONFIG --only faults -j 4`` after the change::

   qra_tile  PASS  faults       9 of 9 items passed, 67 s
   qra_top   PASS  faults       7 of 7 items passed, 55 s

The new item reads "the command exited with 2 and printed 'reset_xcheck:
FAIL tile netlist'", and the top's reset fault still fails with
``reset_xcheck: FAIL netlist``. The tile's routed netlist is not simulated,
and neither bench runs in test mode, where the resets bypass the
synchronizers.
