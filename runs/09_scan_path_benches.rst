=============================
Run 9: scan-path benches
=============================

The mutation check left a lockup-latch mutant alive at both levels (the
tile's latch input stuck at 1, and at the top a latch enable stuck at 1),
because the main benches tie ``scan_in`` low and the top's bench is at its
limit of twelve runs. Each level got a small extra bench
(``tb/qra_tile_scanpath_tb.sv``, ``tb/qra_top_scanpath_tb.sv``) in shift
mode: ``scan_in`` changes twice in the low phase and once in the high phase
of every cycle, and ``scan_out[3:0]`` must follow while the clock is low and
hold while it is high. At the top the path runs through all twelve latches
of each chain, and ``scan_out[5:4]`` must stay low in the RTL.

Each bench was seen to fail on scratch copies of the RTL with the latch
input tied to 1, the latch enable tied to 1, the latch inverted, the bits of
one tile-to-tile link rotated, and the latches bypassed.

``signoff run CONFIG --only bench,coverage,mutants`` before and after:

========  ===========================  ===========================
level     before                       after
========  ===========================  ===========================
qra_tile  29 of 30, control 20 of 20   30 of 30, control 20 of 20
qra_top   24 of 30, control 19 of 20   25 of 30, control 19 of 20
========  ===========================  ===========================

The top stays below its bar of 26. Its five remaining survivors drop a
reset that the running clock restores within one cycle of a reset of the
specified length, or cut ``rst_n`` from the start crossing's reset, and the
control survivor (``state == DRAIN`` stuck at 0 in the end-of-update term)
adds fewer cycles to ``CYCLES`` than the bench's bound can see. An extra
bench counts only outside a release, so a release run would read 24 of 30
at the top and 29 of 30 at the tile, which still passes there.

Weakness: in the zero-delay RTL every latch of a chain opens and closes
together, so a tile left out of a chain with its bit order kept would not
be seen. The scan shift simulation on the netlists counts the flops of each
chain and covers that.
