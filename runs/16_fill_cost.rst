=====================================
Run 16: what metal fill costs timing
=====================================

The block is delivered without metal or active fill, and the chip adds it at
assembly. We measured what that fill costs. The final database of each
level (``10_final``) was copied, filled, extracted again with the kit's rules
and timed the way the final stage times it, at the slow and fast corners.
The same script also timed the unfilled copy, so that the two figures differ
only by the fill. The unfilled figures equal those of the final stage's own
report. They differ from the sign-off command's figures in the runs table,
which times the design in its own way, and are not compared with them.
``scripts/fill_cost.tcl`` does the fill, extraction and timing, and
``scripts/fill_cost.py`` compares the two extractions, streams the fill into
the GDS and reads the density deck's log.
``make fill-cost`` runs the timing of both levels in about 30 s, and
``make fill-density`` the density deck in about 40 min. Neither is part of
the flow or of ``make signoff``.

Fill
====

The kit's own fill script places 1 um and 3.5 to 4 um squares 1.5 to 2 um
apart. Tried first on the tile, that pattern left Metal1 at 33.6%, Metal2 at
23.5%, Metal3 at 23.1% and Metal4 at 34.8%, below the 35% minimum, because the routing leaves
few gaps wide enough. The fill measured here keeps to the kit's smallest
widths and spaces on Metal1 to Metal3 instead (1 um shapes 0.42 um apart and
0.42 um from other metal), with strips along each layer's routing direction.
Metal4 and Metal5 use 1.0 and 1.5 um spaces, so that the tile's Metal5 grid
stays below the 60% maximum. TopMetal1 and TopMetal2 take the kit's pattern
(5 by 10 um, 3.05 um apart, 3 um from other metal). The tile is filled on
Metal1 to Metal5. The top is filled on Metal1 to TopMetal2, where TopMetal2
stands for what the chip will add over the block. Over the tiles the top
adds fill only on TopMetal1 and TopMetal2, because the tile abstract
obstructs Metal1 to Metal5, and the tile's own fill covers them there.

Fill area as a share of each level's die:

=========  ======  ======
layer      tile    top
=========  ======  ======
Metal1     13.8%   21.2%
Metal2     27.0%   36.2%
Metal3     29.3%   35.1%
Metal4     42.2%   27.0%
Metal5     46.2%   24.2%
TopMetal1  none    18.9%
TopMetal2  none    47.2%
=========  ======  ======

What the extractor sees
=======================

The extractor reads the fill. Of the tile's 13,366 nets 13,293 gained
capacitance, and the total rose from 70.1 to 77.6 pF (+10.7%). At the top,
9,572 of 9,616 nets gained, and the total rose from 105.9 to 118.3 pF
(+11.8%). The median net gained 8.0% in the tile and 7.3% at the top, and
the largest 50% and 67%.

It takes the fill as grounded metal, though. The coupling in the tile's SPEF
is 26.943 pF with and without fill, in the same 328,246 pairs, while the
ground capacitance rose from 43.2 to 50.7 pF. Real fill floats. Floating fill
adds less capacitance than grounded fill, because it sits in series between
the wire and whatever lies beyond it, and it couples neighbouring wires
through itself instead of shielding them. The filled figures below are
therefore an estimate. Grounded fill adds more capacitance to ground than
floating fill does, but it hides the coupling that floating fill adds
between neighbouring wires, so the figure is not a strict bound either way.
Hold moved by at most 17 ps either way. The layout tool's extraction has no option for floating fill, so
a closer figure needs the chip's sign-off extraction with its own fill.

Slack
=====

Setup is in ns at the slow corner, hold at the fast corner, each with 5% OCV
and the specification's uncertainty. "All" takes every endpoint. In the
tile that reads zero, because its lockup latches borrow time, so the flops
are also given on their own. TNS was zero for setup and hold in all four
runs.

========  ===================  ======  ======  ======
level     check                bare    filled  change
========  ===================  ======  ======  ======
qra_tile  setup, all            0.000   0.000   0
qra_tile  setup, flops         +0.122  +0.054  -0.068
qra_tile  setup, output ports  +0.066  +0.054  -0.012
qra_tile  hold, all            +0.051  +0.056  +0.005
qra_top   setup, all           +0.302  +0.168  -0.134
qra_top   setup, flops         +0.513  +0.381  -0.132
qra_top   hold, all            +0.132  +0.132   0
========  ===================  ======  ======  ======

The margins at the other corner are wide. Setup at the fast corner went
from +2.256 to +2.252 ns at the tile's flops and from +1.330 to +1.284 ns at
the top, and hold at the slow corner from +0.283 to +0.266 ns in the tile and
from +0.387 to +0.392 ns at the top.

The top was timed with tile views written from the filled tile (its slow
and fast Liberty, by the flow's own abstract script). With the unfilled tile
views the filled top reads +0.279 ns setup at all endpoints and +0.381 ns at
its flops. So the loss at ``scan_out[2]``, the top's worst endpoint, comes
mostly from the tile's longer clock-to-output, and the loss at the top's flops
comes from its own wires.

Worst paths, from ``scripts/fill_cost.py compare``::

    qra_tile max at slow: worst 0.000 ns bare, 0.000 ns filled, over 7712 endpoints
      change: median -0.049 ns, largest loss -0.267 ns at g_entry[5].u_gate.u_cell/GATE (3.711 -> 3.444 ns)
      out_data[7]: 0.066 -> 0.054 ns
      out_data[6]: 0.071 -> 0.057 ns
    qra_tile min at fast: worst 0.051 ns bare, 0.056 ns filled, over 7712 endpoints
      change: median +0.005 ns, largest loss -0.006 ns at g_scan[0].u_west_lockup.u_cell/D (3.742 -> 3.736 ns)
    qra_top max at slow: worst 0.302 ns bare, 0.168 ns filled, over 6190 endpoints
      change: median -0.066 ns, largest loss -0.863 ns at u_return.east_stage[11]$_DFF_P_/D (3.536 -> 2.673 ns)
      scan_out[2]: 0.302 -> 0.168 ns
      scan_out[1]: 0.324 -> 0.190 ns
      u_feeder.tile_data[10]$_DFFE_PP_/D: 0.822 -> 0.661 ns
    qra_top min at fast: worst 0.133 ns bare, 0.132 ns filled, over 6178 endpoints
      change: median +0.005 ns, largest loss -0.016 ns at g_tile[0].u_tile/scan_in[3] (0.223 -> 0.207 ns)

The tile's worst flop path runs from ``u_rotator.g_stage[15].b_q[2]`` to
``u_element_gain.high_product[24]`` in both runs (0.122 to 0.054 ns).

Every check still passes with fill in place, with at least 54 ps of setup
slack at the tile's flops and ports and 168 ps at the top. The largest single
loss, 0.86 ns, is on the return path that crosses the whole block, which
keeps 2.7 ns.

Densities
=========

The kit's density deck (its ``density.drc``, run by KLayout on 4 threads)
measured each level's GDS before fill and after, with the fill streamed in
on datatype 22 by ``scripts/fill_cost.py gds``. The top's filled GDS holds
the filled tile. The deck checks global density and, over a grid of 800 by
800 um windows stepped by 400 um, the window rules (AFil.g2, AFil.g3,
MFil.h, MFil.k). The tile is smaller than one window, so only the global
rules apply to it.

=========  =======  =======  =======  =======  ==========
layer      tile     tile     top      top      limits
           bare     filled   bare     filled
=========  =======  =======  =======  =======  ==========
Activ      35.81    35.81    31.10    31.10    35 to 55
GatPoly    22.87    22.87    26.88    26.88    15 minimum
Metal1     29.03    42.82    21.03    48.10    35 to 60
Metal2      8.51    35.53     6.42    54.15    35 to 60
Metal3      9.38    38.72     7.37    54.98    35 to 60
Metal4      7.12    49.33     8.06    53.08    35 to 60
Metal5     11.81    58.01    12.25    56.24    35 to 60
TopMetal1   0.00     0.00    19.75    38.67    25 to 70
TopMetal2   0.00     0.00     0.00    47.15    25 to 70
=========  =======  =======  =======  =======  ==========

With fill, every metal layer of both levels meets its global rule, and no
window of the top breaks MFil.h, MFil.k, AFil.g2 or AFil.g3. Without fill
the top breaks AFil.g, every global metal rule (M1.j, Mn.j, TM1.c), and
MFil.h in 30 to 40 windows on each of Metal1 to Metal5. What stays open
after fill:

- AFil.g at the top (Activ 31.1%, no Activ fill was placed).
- TM1.c and TM2.c in the tile alone, which draws no top metal. At the top
  both pass.

Not done
========

- Activ and GatPoly fill were not placed. The layout tool has no Activ or
  GatPoly layer, and the extraction rules model neither, so their effect on
  timing is not measured. The top's Activ stays at 31.1% (AFil.g asks for
  35%).
- Fill was placed in the layout tool and not by the kit's own script, and
  it was not checked against the kit's full rule deck (only the density
  deck ran).
- Only the slow and fast corners were timed, as in the final stage.

On the layout of run 19
=======================

The top was laid out again with the return-path regions (runs 14 and 19),
so ``make fill-cost`` was run once more on that build (28 s, the tile
unchanged):

::

    max at slow: worst 0.303 ns bare, 0.097 ns filled, over 6190 endpoints
    min at fast: worst 0.145 ns bare, 0.144 ns filled, over 6178 endpoints
    worst max slack at slow to edge-triggered registers: 0.310 ns (bare), 0.097 ns (filled)

The fill now costs the top 0.21 ns of setup slack at its flops, against
0.13 ns on the layout of run 11, and slack stays positive. The densities
were not measured again on this layout.
