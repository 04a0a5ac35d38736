=================================
Run 5: sign-off of the tile
=================================

``signoff run signoff/qra_tile.toml --record`` on the layout of run 4, every
group, both modes (func and shift), slow, typical and fast corners. It ended
in SIGNOFF PASS and wrote the figures to ``signoff.csv`` in this folder. The
verdict lines, with the notes left out:

::

    signoff 1.6d: qra_tile (block, ihp-sg13g2); logs in /var/cache/qra-build/signoff/qra_tile
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 4 s
    N/A   macros       the layout holds no macro
    PASS  structure    7 of 7 items passed, 28 s
    PASS  placement    3 of 3 items passed, 34 s
    PASS  bench        10 of 10 items passed, 44 s
    PASS  antenna      1 of 1 items passed, 63 s
    PASS  equiv        5 of 5 items passed, 64 s
    PASS  coverage     3 of 3 items passed, 66 s
    PASS  crossings    2 of 2 items passed, 72 s
    PASS  grid         7 of 7 items passed, 83 s
    PASS  parasitics   3 of 3 items passed, 130 s
    PASS  electrical   19 of 19 items passed, 131 s
    PASS  corners      12 of 12 items passed, 132 s
    PASS  slack        42 of 42 items passed, 133 s
    PASS  gatesim      14 of 14 items passed, 196 s
    PASS  exceptions   3 of 3 items passed, 244 s
    PASS  clocks       10 of 10 items passed, 245 s
    PASS  constrained  19 of 19 items passed, 245 s
    PASS  sdc          20 of 20 items passed, 245 s
    PASS  power        3 of 3 items passed, 274 s
    PASS  mutants      2 of 2 items passed, 292 s
    PASS  ir           2 of 2 items passed, 312 s
    PASS  rtl          6 of 6 items passed, 314 s
    PASS  routing      6 of 6 items passed, 331 s
    PASS  lvs          8 of 8 items passed, 342 s
    PASS  drc          3 of 3 items passed, 524 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       12 figures were written to runs/signoff.csv, not compared
    figures: synth_cells=11695 die_area_um2=4.7656e+05 core_area_um2=4.636e+05 cell_area_um2=2.739e+05 wire_length_um=4.9318e+05 power_mw=17.266 period_ns=7.5 setup_slack_ns=0 hold_slack_ns=0.10025 timed_endpoints=10278 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS qra_tile: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

The tile's own checks on the same layout (``scripts/clock_check.tcl`` at the
tile level, ``scripts/utilization_check.tcl``, ``scripts/scan_shift.py``)
gave a latency of 1.165 to 1.332 ns with ``in_*`` flops no later than
``out_*`` flops at both corners, 59.1% utilization and four chains of 620,
621, 620 and 621 flops that shift a pattern through unchanged. One mutant
survives in ``qra_lockup`` (a lockup latch's input stuck at 1), which no
functional run can reach; the scan shift simulation covers that latch.

A second whole run, after the tile's outline was fixed in its settings (which
rebuilt the same DEF and GDS byte for byte), also ended in SIGNOFF PASS, with
28 checks passed and the record check's 14 figures within 2% of
``signoff.csv``.
