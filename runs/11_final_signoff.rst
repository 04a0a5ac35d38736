===================================
Run 11: whole runs after run 9
===================================

Whole sign-off runs of both levels on the committed state after the
scan-path benches (commit 6787ac8), the tile first, since the top's
``levels`` check reads the tile's report. The layouts are those of runs 5,
6 and 8.

Tile, from ``build/so_tile_final.log``:

::

    PASS  mutants      2 of 2 items passed
            note: all: 96.7% by the design's own bench alone, which is what binds at a release
    PASS  drc          3 of 3 items passed, 444 s
    PASS  record       14 of 14 items passed, 0 s
    SIGNOFF PASS qra_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults

Top, from ``build/so_top_final.log``:

::

    PASS  coverage     3 of 3 items passed
            note: lines: 99.4% by the design's own bench alone, which is what binds at a release
            note: branches: 99.0% by the design's own bench alone, which is what binds at a release
    OPEN  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
            note: all: 80.0% by the design's own bench alone, which is what binds at a release
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed, 7341 s
            note: density was not checked
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN qra_top (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults

The recorded figures were met again (setup +0.559 ns, hold +0.143 ns,
123.5 mW). DRC with its extra rules took 2 h 2 min this time, on one core
for its longest part.

The top's mutation bar is the one open item in ``signoff/pending``; its
survivors are listed in run 9. Every other check of both levels passed.
