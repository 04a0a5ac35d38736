======================================================================
Run 36: the reset crossings mended, at the RTL and in the top's layout
======================================================================

A pulse at the reset crossings was found after release 1.5. Both resets
cleared the two flops of an edge detector, a synchronizer's last stage and
its previous sample, while flops on the other reset took its output at
every edge. Two flops on one reset net clear some picoseconds apart, so
their AND or XOR pulses, and an edge of the other clock inside that skew
takes the pulse as an event. Zero-delay simulation clears both in one time
step, which is why no bench had shown it.

The bench
=========

``make reset-cross`` (``tb/qra_reset_cross_tb.sv``) runs the top's RTL with
the reset of one flop of each pair 60 ps late: whenever such a flop changes
away from an edge of its own clock, the bench holds its old value for 60 ps
by force. Each reset alone is swept through an edge of the other clock from
200 ps before to 100 ps after it, in 10 ps steps, with both domains reset
before each step. On release 1.5's RTL (commit 0d6ced2, with the previous
sample late) every run failed, at -50 to -10 ps and nowhere else::

    rst_n_update             DONE, IRQ_STATUS 0x5, CYCLES loaded with 0
    rst_n_finished_test      IRQ_STATUS 0x6 (BIST and RESET), BIST_STATUS empty
    rst_n_refused_test       IRQ_STATUS 0x6
    rst_n_running_test       IRQ_STATUS 0x6
    hresetn_finished_update  start_request pulse, sequencer busy, factor_ready high
    hresetn_finished_test    bist_request pulse, u_mbist.running rises
    hresetn_running_update   a second start_request pulse

With the synchronizer's last stage late instead, the same offsets failed
but for the two pairs read as a falling edge (busy and the test level).
With the late reset turned off, all seven runs passed, so the model is what
exposed the fault.

The mend
========

Commit 5c94212. The hclk synchronizers, their previous samples, the pending
flags and the BIST result fields are on ``hresetn`` alone, and
``compute_held`` registers the ``hclk`` reset synchronizer's output; while
it is set, the slave takes no event from the compute side and reads RESET 1
and BUSY 0. The ``clk`` start synchronizers and their previous samples are
on the compute reset alone, and ``start_held`` masks the requests that
``hresetn`` would make when it returns the start toggles to 0. A START
copies SIZES into ``start_sizes``, which ``hresetn`` does not clear.
The sequencer's cycle count and the BIST controller's results lost their
reset after the plan's review showed that ``rst_n`` falling between the
edge at which the busy synchronizer takes an update's end and the edge at
which the slave loads CYCLES set DONE with a count of 0 (design review,
"Release 1.5.1: reset crossings").

After the mend all ten runs of ``make reset-cross`` pass with either flop
late and with the model off, the three runs that the review asked for
included (rst_n through the end of an update and of a test, with a stuck
SRAM cell so that a lost FAIL shows, and hresetn through a waiting update
start). Run ``rst_n_update_end`` fails 90 of 271 steps when the count is
reset by ``rst_n`` again, and ``rst_n_test_end`` and
``hresetn_waiting_update`` fail in the same way on copies with the results
reset or the sizes copy cleared by ``hresetn``. The planted fault
``reset_cross_busy_pair_on_compute_reset`` (the busy pair back on the
compute reset, unmasked) fails the target. ``tb/qra_reset_edges_tb.sv``, an
extra bench at the ports, checks the slave's view edge by edge: RESET and
BUSY from the first ``hclk`` edge after ``rst_n`` falls, RESET clear at the
third edge after it rises (first in test mode), START refused exactly while
RESET reads 1 and IRQ RESET at the third edge. It failed on a copy with the
``hclk`` reset synchronizer's bypass tied on.

Sign-off's function checks (the top, this RTL)::

    PASS  bench        16 of 16 items passed
    PASS  coverage     lines 99.3%, branches 97.8%
    PASS  mutants      all 90.0%, control 100.0%
          survivor 8 (all): u_feeder.due is never reset
          survivor 18 (all): the tail count's bit 0 stuck at 1 in u_wake
    PASS  gatesim      24 of 24 items passed

Release 1.5's survivor 16 (the ``hclk`` reset synchronizer bypassed) is
killed by the edge bench, and survivor 104 (the BIST's result registers
never loaded) is no longer drawn.

The layout
==========

The top was rebuilt from synthesis to GDS at 4 threads on main at 5c94212
(tile unchanged: GDS c5f631d18482, as release 1.3's), and the release run
(run 37) rebuilt the same top, byte for byte (DEF e2c8b101d5a6). The scan
stitch gives chain 4 1,767 flops (``start_held``) and chain 5 138
(``compute_held`` and the 18 bits of the sizes copy that the sequencer
reads; synthesis drops the six it never reads). The wake set has 19 flops in
its region, and 50 spare clusters reach every cell within 243.2 um.

The constraints bound ``hresetn`` to the start reset synchronizer at 5.0 ns
on chip (max delay 11.8 ns with the 6.8 ns input delay). At the slow
corner, from the routed top's extraction::

    hresetn -> u_wake.u_start_reset.stages[0]/RESET_B   arrival 8.575   required 11.554   slack +2.979
    rst_n   -> u_compute_reset_hclk.stages[0]/RESET_B    arrival 5.946   required  7.271   slack +1.325
    rst_n   -> u_wake.u_compute_reset.stages[1]/RESET_B  arrival 2.942   required  7.281   slack +4.339

So ``hresetn`` reaches ``start_held``'s synchronizer 1.8 ns after the pin,
and ``rst_n`` reaches ``compute_held``'s 5.9 ns after it, each well inside
the window that the ordering needs (a ``clk`` period and an ``hclk`` period
less two setup windows).

Sign-off on the dev build, every group but DRC, LVS and those that need the
bench's figures or the tile's run::

    PASS  crossings    9 of 9 items passed
    PASS  slack        42 of 42 items passed
    PASS  equiv, rtl, structure, placement, routing, antenna, grid, macros,
          power, ir, corners, parasitics, clocks, electrical, sdc,
          constrained, exceptions, size, design
    figures: synth_cells=7689 setup_slack_ns=0.52185 hold_slack_ns=0.15677

Every own check passed on the dev build (``make own-checks``), with the
floorplan check at 50 of 50 items on the top and the scan flush through
all six chains. CI (``.ci/run`` on a clean clone of b516446) passed in
693 s.

Not checked
===========

The reset crossing bench runs on the RTL with a force model of a late
reset; it is no timing analysis and cannot run on a netlist, because it
reaches into the design by name. The ordering of ``compute_held`` and
``start_held`` rests on the two bounds above, which the sign-off's timing
checks, and on the paths through the reset synchronizers' clear arcs,
which no timing check follows.
