=========================
QR array, release 1.0
=========================

Release 1.0 hands the QR array to chip integration as one hard block,
``qra_top``, with its six ``qra_tile`` partitions and eight 256x32 SRAMs
inside. The release is a commit on main, named in the README. Everything in
it is built from the repository by ``make signoff`` and ``make handoff``.

Delivered
=========

The hand-off (``make handoff``, into ``build/handoff``) holds, for both
levels, the GDS, the LEF abstract, the final netlist, Liberty views at the
slow, typical and fast corners, SPEF at the slow, nominal and fast
extractions and the SDC of the functional and scan-shift modes, with their
checksums. The integration notes list every file with its use, and give the
pins, supplies and measured drop, clock arrival and insertion, reset rules,
scan chains, the SRAM test and the fill that the chip must add.

The repository also holds the specification, the interface and the design
review in ``doc/``, the frozen RTL, the testbenches, the C model with its
cases, the constraints, the layout flow with its ECO stage, the sign-off
configurations with the locked limits, and the records of every run that
decided something in ``runs/``.

Sign-off
========

The release was judged by one ``make signoff`` from a clean clone of the
release commit with an empty build folder, followed by ``signoff run
--release`` at each level on what it built (run 20 in ``runs/``)::

    SIGNOFF PASS qra_tile: 30 passed; not applicable: frozen, macros, rebuilt, levels
    SIGNOFF PASS qra_top: 32 passed; not applicable: frozen, rebuilt

``make signoff`` itself ended with "sign-off: every level and every own
check passed". The own checks are flat timing across the hierarchy, tile
models against flat timing, clock tree, utilization and channels, scan shift
through every chain, the four-state reset check of the top and the tile, and
TopMetal2 spacing; each was seen to fail on a planted fault (run 17). At a
release the top's own bench catches 27 of 30 mutants (bar 26) and 20 of 20
in control, and the tile's 30 of 30 and 20 of 20. The README gives every
figure against its target.

Open items
==========

- No metal or active fill. The chip adds it at assembly; the integration
  notes give the rules and the estimated cost (up to 0.21 ns of setup slack
  at the top, run 16).
- The SRAMs have no structural test, because their BIST pins are tied
  inactive inside the block. The chip can test them only through the
  block's function.
- Three mutants at the top survive, with no output that can differ within
  the specification (run 12). The bar is met without them.
- The README lists the known weaknesses of the benches and of the ECO stage.

Rebuilding
==========

From a clean clone, with the PDK in ``$PDK_ROOT`` and the tools below
installed::

    make signoff SIGNOFF_ARGS="--record -j 4"
    make handoff

``make test`` runs what CI runs. The whole ``make signoff`` takes about two
hours, most of it the top's DRC.

Tools
=====

The sign-off command is ``signoff`` 1.6d. Synthesis, layout, simulation and
equivalence run on the tools and versions listed in ``tools/README.rst``.
KLayout 0.30.8 merges the GDS and runs the density probe, OpenROAD 26Q2 draws
the pictures and runs the floorplan and utilization checks, and the PDK is
IHP SG13G2.
