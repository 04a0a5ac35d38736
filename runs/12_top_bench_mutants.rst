=========================================
Run 12: the top's own bench and mutants
=========================================

At a release only the design's own bench counts, and there the top read 24
of 30 against its bar of 26. The lockup-latch mutant was caught by the
scan-path extra bench alone, and five survivors drop a reset or cut
``rst_n`` from the start crossing. The control draw read 19 of 20 with
``state == DRAIN`` stuck at 0 in the end-of-update term alive. We made two
changes to ``tb/qra_top_tb.sv`` and wrote what they rest on into the
specification. Both fit into the twelve runs that the sign-off command
allows a bench, so nothing was added to the list of runs but a plusarg.

Scan flush
==========

The run ``test=errors,flush`` now starts as a tester does: with
``test_mode`` and ``scan_en`` high and both clocks at 25 MHz, it shifts 2,304
cycles of a random pattern into all six ``scan_in`` and looks for it at each
``scan_out`` up to 2,048 cycles deep. Every cycle samples ``scan_out`` in the
low phase after ``scan_in`` took the complement, at the end of the low phase,
and in the high phase after ``scan_in`` flipped back. A chain of latches alone
must follow in the low phase and hold in the high phase, and a chain with
flops must not follow at all. On the RTL it prints::

    scan flush: chain 0 is 0 flops long, lockup latches only
    ...
    scan flush: chain 4 open, scan_out[4] tied low
    scan flush: chain 5 open, scan_out[5] tied low
    scan flush passed, 2304 shift cycles

The flush was seen to fail on a scratch copy of the RTL, one fault at a time:

=================================================  ================================================================
fault                                              message
=================================================  ================================================================
latch enable tied to 1 (the mutant's change)       ``scan_out[0] stays at 1``
latches replaced by wires                          ``chain 0 in shift cycle 0 reads 1 in the low phase and 1 in the
                                                   high phase, expected 1 and 0``
chain 0 inverted at ``scan_out``                   ``the pattern on scan_in[0] never comes back at scan_out[0]``
chains 0 and 1 crossed                             ``the pattern on scan_in[0] never comes back at scan_out[0]``
``scan_out[0]`` stuck at 0                         ``scan_out[0] stays at 0``
``scan_out[4]`` stuck at 1                         ``scan_out[4] stays at 1``
three flops on chain 4, two on chain 5             passes: ``chain 4 is 3 flops long``, ``chain 5 is 2 flops long``
as above, one flop of chain 5 inverting            ``the pattern on scan_in[5] never comes back at scan_out[5]``
=================================================  ================================================================

Resets
======

The command counts every output in every cycle. For each reset survivor we
looked for the first output that a reset within the specification can make
differ, with the clock running, with ``clk`` stopped through the reset, in
test mode, and with ``rst_n`` in each cycle of the start transfer.

===================================  ================================================================
survivor                             first output that can differ
===================================  ================================================================
15, start reset without ``rst_n``    ``factor_ready``, at the fourth ``clk`` edge after the restart,
                                     when ``rst_n`` is pulsed with ``clk`` stopped after an update.
                                     The ``clk`` end keeps the old toggle, sees the cleared one and
                                     starts an update that nobody asked for.
23, ``readout_start``                ``prior_valid``, in the sixth ``clk`` cycle after the restart,
                                     when ``rst_n`` is pulsed in test mode with ``clk`` stopped in
                                     the cycle after the read-out was started.
18, ``g_tile[5].sum_valid``          None. In test mode with ``clk`` stopped, one stale beat leaves
                                     tile 5, and the idle return path writes it to an SRAM word,
                                     which the next load overwrites before anything reads it, or
                                     counts a row or marker, which the next start clears.
7, ``u_feeder.due``                  None. Only its marker bit is used without its valid bit, and it
                                     reaches tile 0 as a kind with valid low, which every use there
                                     qualifies.
29, ``g_tile[1].west_kind``          None, for the same reason.
===================================  ================================================================

Outside test mode the reset synchronizer holds the compute domain in reset
for two ``clk`` edges after ``rst_n`` rises, and each of the four registers
without reset takes its input from a register that is in reset then, so it
is cleared before the reset ends whether the clock ran or not. Only a
test-mode reset with ``clk`` stopped leaves one of them stale. The
tests that catch 15 and 23 rest on two points that the specification now
settles: ``clk`` may be stopped through ``rst_n`` (as at power-up), and
what test mode does.

``test=reset_compute`` gained three parts. After a finished update and in
the passes, ``rst_n`` is pulsed with ``clk`` stopped and the block must come
up idle and take the next update. In test mode, ``STATUS.RESET`` must read
1 in the first ``hclk`` cycle of ``rst_n`` and a START in the first transfer
after it must be taken, and an update must run to DONE with every beat
counted (the R entries load on every edge with the clock gates open, so the
data is not checked). Then ``rst_n`` is pulsed with ``clk`` stopped 1 to 10
cycles before the read-out of ``n1``, each update after a reset at the same
``hclk`` phase, so that the sweep has no gap. On scratch copies the first
part failed with the start crossing's reset cut from ``rst_n``
(``factor_ready high outside the load phase``) and the sweep with
``readout_start`` never reset (``prior beat 00000000 offered outside the
read-out``, at lead 6).

``prior_data`` was left open after reset. The RTL holds it from the fall of
``rst_n`` until the compute domain leaves reset, and after that the prior
FIFO's free entry follows the read-out's data path, so it may change while
``prior_valid`` is low. The specification says so now, and the bench checks
that ``prior_data`` holds through every ``rst_n`` pulse. On a scratch copy
whose prior FIFO entry toggles while in reset it failed with ``prior_data
changed from 00000000 to ffffffff while rst_n is asserted``.

CYCLES
======

The control survivor stops the count late only for M = 48, by the 4 or 5
``clk`` edges that busy takes to cross into ``hclk``, and the old bound
allowed 2 cycles plus the spread of a measured delay. The specification now
gives the count from the port events, exact up to the read turn:
t\ :sub:`L` - t\ :sub:`F` - 3 - r with r of 0 or 1 when prior beats are sent,
and t\ :sub:`D` - t\ :sub:`F` - 6 - r with r of 0 to 2 for M = 48, and every
update of the bench checks it. Every update with a read-out in the twelve
runs gave t\ :sub:`L` - t\ :sub:`F` - ``CYCLES`` of 3 or 4, and nine ``m48``
updates at different phases all gave t\ :sub:`D` - t\ :sub:`F` - ``CYCLES``
of 6, where the mutant gives 2 (``CYCLES`` 5,216 against 5,212). On scratch
copies the check failed with the end-of-update term cut (``CYCLES 5216 after
m48, expected 5210 to 5212``), with the count started at the read request
instead of its acceptance (5,213), and with the count stopped two cycles
late for every update (``CYCLES 17764 after workload, expected 17762 to
17763``).

Figures
=======

``signoff run signoff/qra_top.toml --only design,bench,coverage,mutants -j 4``
before (run 11) and after. The draw is the same, since no RTL changed.

===========================  ==========================  ==========================
figure                       before                      after
===========================  ==========================  ==========================
all draw, with extra bench   25 of 30                    27 of 30
all draw, own bench alone    24 of 30                    27 of 30 (90.0%)
control draw                 19 of 20                    20 of 20 (100.0%)
line, branch coverage        not changed                 99.4%, 99.0% (own bench)
===========================  ==========================  ==========================

The lines of ``mutants/mutants.csv`` that changed verdict or run, before::

    7,all,survived,,rtl/qra_feeder.sv:52: u_feeder.due is never reset
    14,all,caught,qra_top_scanpath_tb.seed=1,rtl/qra_lockup.sv:9: ... GATE_N of g_tile[1].u_tile.g_scan[0].u_west_lockup.u_cell
    15,all,survived,,"rtl/qra_top.sv:67: u_compute_reset.reset_n stuck at 1 in 'rst_n && hresetn', in the logic of u_start_reset.reset_n"
    18,all,survived,,rtl/qra_tile.sv:340: g_tile[5].u_tile.sum_valid is never reset
    23,all,survived,,rtl/qra_sequencer.sv:298: u_sequencer.readout_start is never reset
    29,all,survived,,rtl/qra_tile.sv:130: g_tile[1].u_tile.west_kind is never reset
    108,control,survived,,"rtl/qra_sequencer.sv:455: 'state == DRAIN' stuck at 0, in the logic of u_sequencer.update_end"

and after::

    7,all,survived,,rtl/qra_feeder.sv:52: u_feeder.due is never reset
    14,all,caught,"test=errors,flush",rtl/qra_lockup.sv:9: ... GATE_N of g_tile[1].u_tile.g_scan[0].u_west_lockup.u_cell
    15,all,caught,test=reset_compute,"rtl/qra_top.sv:67: u_compute_reset.reset_n stuck at 1 in 'rst_n && hresetn', in the logic of u_start_reset.reset_n"
    18,all,survived,,rtl/qra_tile.sv:340: g_tile[5].u_tile.sum_valid is never reset
    23,all,caught,test=reset_compute,rtl/qra_sequencer.sv:298: u_sequencer.readout_start is never reset
    29,all,survived,,rtl/qra_tile.sv:130: g_tile[1].u_tile.west_kind is never reset
    108,control,caught,test=sizes,"rtl/qra_sequencer.sv:455: 'state == DRAIN' stuck at 0, in the logic of u_sequencer.update_end"

In the other changed lines only the run named for a caught mutant moved,
mostly from ``test=errors`` to ``test=random,seed=1``.

The mutants check itself read FAIL, only because the pending row
``qra_top:mutants:all`` has nothing left under it and must go. A run with
``--release`` refuses ``--only`` (``a release runs every check``), so the
release figure is the command's note on the design's own bench, which is
what binds at a release: 27 of 30 and 20 of 20.

Bench time
==========

The twelve runs took 26.2 s together in the RTL (``rtl_simulation_s``) in
one run of the command and 33.0 s in a second one of the same bench while
the machine was busier, against 40 s. In the first, the flush added about
0.9 s to ``test=errors,flush`` (0.45 to 1.38 s) and the new reset parts
about 0.75 s to ``test=reset_compute`` (1.34 to 2.10 s). Run 11 measured
33.0 s in all, also on a busy machine, so the figures are best compared run
by run. Both runs of the mutants check gave the same ``mutants.csv``.

Netlists
========

``signoff run signoff/qra_top.toml --only gatesim -j 4`` passes all 24
items, each run on the synthesized and the final netlist from three random
starts and from all ones. In the final netlist the flush reads::

    scan flush: chain 0 is 0 flops long, lockup latches only
    ...
    scan flush: chain 4 is 1608 flops long
    scan flush: chain 5 is 69 flops long

which matches the counts of the scan shift simulation. The first try failed
there (``qra_tile.sv:474: Assertion failed in ...u_g_tile[0].u_tile``): the
shift fills the feeder's flops with random bits, which reach tile 0 as stream
beats of kind 3. The bench now turns assertions off for the shift and on
again inside the functional reset that follows.

Not checked
===========

A stuck-at-0 fault on ``scan_out[4]`` or ``scan_out[5]`` in the final
netlist reads like an open chain of the RTL, unless only one of the two
is affected. The scan shift simulation of the netlists, which traces and
counts every chain, still covers that. Survivors 7, 18 and 29 stay, and no
test within the specification can reach them. The mutants check fails
until the row ``qra_top:mutants:all`` is removed from ``signoff/pending``.
