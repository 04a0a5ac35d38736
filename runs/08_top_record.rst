==============================
Run 8: the top's recorded run
==============================

``signoff run signoff/qra_top.toml --record`` on the final layout of run 6,
which a rebuild of the committed files at the start of this run reproduced
byte for byte (the same DEF and GDS hashes as in the run 6 report). DRC with
its extra rules, the last long check, ended 6,000 s after the start.

From ``build/so_top_record2.log``:

::

    PASS  slack        42 of 42 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    OPEN  mutants      1 of 2 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed, 6000 s
    PASS  levels       1 of 1 items passed
    FAIL  record       0 of 1 items passed
            fail pending/*: nothing fails under the pending row qra_top:record: remove the row
            note: 16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL qra_top (not signed off): 29 passed; failed: record; open: mutants

The 16 figures went into ``signoff.csv`` (setup +0.559 ns, hold +0.143 ns,
123.5 mW, 8,541 timed endpoints, 17,762 update cycles at six tiles). The
only failure was the open-list row that waited for this record, which was
then removed. ``mutants`` stays open at 24 of 30 (run 9 takes it to 25).
The ``drc`` check notes that density was not checked.

Two probes were run on the same GDS of both levels, outside the sign-off
command:

- Antennas with a run-time copy of the kit's antenna deck in which a net
  counts as protected only by a diode of more than 0.16 um2, so that every
  other net is held to the bare ratio of 200, because the sign-off antenna
  check sees a tile only through its abstract. Neither level had a marker.
- Density with the kit's deck alone (see run 10 for the figures).
