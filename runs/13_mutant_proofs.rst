=========================================================
Run 13: more time for the top's mutant equivalence proofs
=========================================================

The mutation check replaces a survivor when a proof shows that it changes no
output. At the top that proof stayed undecided for all five reset survivors
and the control survivor, so they count as missed. The only time setting in
the configuration is ``patience``, which multiplies the command's time-outs.
This run raised it from 2 to 30 in a scratch copy of ``signoff/qra_top.toml``
and ran the mutants check alone (``--only mutants -j 4``) on the committed
bench (commit b333205).

Result
======

::

    OPEN  mutants
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
            note: all: 80.0% by the design's own bench alone, which is what binds at a release
            note: survivor 7 (all): rtl/qra_feeder.sv:52: u_feeder.due is never reset
            note: survivor 15 (all): rtl/qra_top.sv:67: u_compute_reset.reset_n stuck at 1 in 'rst_n && hresetn', in the logic of u_start_reset.reset_n
            note: survivor 18 (all): rtl/qra_tile.sv:340: g_tile[5].u_tile.sum_valid is never reset
            note: survivor 23 (all): rtl/qra_sequencer.sv:298: u_sequencer.readout_start is never reset
            note: survivor 29 (all): rtl/qra_tile.sv:130: g_tile[1].u_tile.west_kind is never reset
            note: survivor 108 (control): rtl/qra_sequencer.sv:455: 'state == DRAIN' stuck at 0, in the logic of u_sequencer.update_end

The verdict column of ``mutants/mutants.csv`` is the same line for line as in
run 11 (``diff`` of number, draw and verdict is empty): 25 caught and 5
survived in the main draw, 19 caught and 1 survived in the control draw.

Cause
=====

Each proof's command line (``mutants/proofs/proofN.log.cmd``) runs the
prover under a CPU limit of 20 s, with patience 2 and with patience 30
alike, and its log is empty when the limit stops it. Patience made the whole
check longer (12 min 17 s against 7 min 43 s in run 11) but gave the proofs
no more time. The configuration has no other setting for them, so this
attempt cannot decide them, and ``patience`` stays at 2 in the committed
configuration. The survivors are answered by tests instead (run 12).
