=========================================
Run 12b: chain flush in the tile's bench
=========================================

The tile's own bench tied ``scan_in`` low and never looked at ``scan_out``,
so the lockup-latch mutant (``g_scan[1].u_west_lockup.d`` stuck at 1) was
caught only by the scan-path bench, which does not count at a release. It
also never ran with ``test_mode`` high.

The bench now has an eighth run, ``+test=l48 +test_mode +flush``. It starts
with a chain flush as a tester would run it first: ``test_mode`` and
``scan_en`` high, the clock at the 40 ns shift period, and a pattern of
2,546 bits on each ``scan_in`` (0011 and then random bits, different on
every chain). Each ``scan_out`` is sampled at the end of the low phase, and
``scan_in`` changes again in the high phase, where ``scan_out`` must hold.
The bench then finds the one shift count at which 64 bits line up, prints it
as the chain's length, and compares every later bit. A chain may hold at
most 621 flops (a quarter of the tile's 2,482, rounded up), the four chains
may differ by one flop at most, and together they hold either none (RTL and
synthesized netlist, where a chain is only its two latches) or all 2,482.

After the flush the run stays in test mode (``test_mode`` high, ``scan_en``
low) and streams the ``l48`` case. Every clock gate is then open, so R and
the direction bits are rewritten in every cycle and rotated or unloaded
data is lost. The run checks the timing and flags of every beat, and the
data of the 30 forwarded beats and the marker. Every run now also asserts
the reset a second time, with a marker about ten cycles into the pipeline, and
checks that ``out_valid`` clears at once and that the marker does not come
out.

Results
=======

``signoff run signoff/qra_tile.toml --only design,bench,coverage,mutants -j 4``
before (``build/so_tb_0``) and after (``build/so_tb_2``):

====================  ====================  ====================
figure                before                after
====================  ====================  ====================
mutants, all benches  30 of 30              30 of 30
mutants, own bench    29 of 30 (96.7%)      30 of 30 (100%)
control mutants       20 of 20              20 of 20
coverage, own bench   100% lines, branches  100% lines, branches
RTL simulation        0.034 s (7 runs)      0.153 s (8 runs)
====================  ====================  ====================

``--release`` refuses ``--only``, so the release bars were run as a whole
run on copies of the routed tile's files (``build/so_tb_rel``, 7 min). Only
the design's own bench counts there, and it catches every mutant::

    PASS  mutants      2 of 2 items passed, 393 s
    PASS  gatesim      16 of 16 items passed, 330 s
    SIGNOFF PASS qra_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

The line of ``mutants/mutants.csv`` that changed::

    before  5,all,caught,qra_tile_scanpath_tb.seed=1,rtl/qra_lockup.sv:9: g_scan[1].u_west_lockup.d stuck at 1 ...
    after   5,all,caught,"test=l48,test_mode,flush",rtl/qra_lockup.sv:9: g_scan[1].u_west_lockup.d stuck at 1 ...

Chain lengths as the flush run prints them, on the RTL in ``bench`` and on
the netlists in ``--only gatesim`` (three random starts and all ones, the
same on each):

=============  ==================  ==========================
view           chains 0 to 3       bits arrived intact
=============  ==================  ==========================
RTL            0, 0, 0, 0          2,546 on every chain
synthesis      0, 0, 0, 0          2,546 on every chain
final netlist  620, 621, 620, 621  1,926, 1,925, 1,926, 1,925
=============  ==================  ==========================

On the final netlist the flush run takes 1.7 to 2.1 s and all eight runs
2.4 to 2.7 s from each start. On the synthesized netlist all eight take
0.35 s, and on the RTL 0.15 s.

Failing inputs
==============

The new run was seen to fail on scratch copies of the RTL and of the final
netlist as the simulator reads it, none of them in the repository. The
plain ``l48`` run still passes on the latch copy and the two test-mode
copies.

=============================================  ==================================================
damage                                         message
=============================================  ==================================================
RTL, every latch input tied to 1               chain 0: the pattern on scan_in[0] does not reach
                                               scan_out[0] within 2546 shifts
RTL, ``scan_out[2]`` stuck at 0                chain 2: the pattern ... does not reach scan_out[2]
RTL, ``scan_out[2]`` inverted                  chain 2: the pattern ... does not reach scan_out[2]
RTL, chains 0 and 1 swapped at ``scan_in``     chain 0: the pattern ... does not reach scan_out[0]
RTL, every latch always open                   shift 0: scan_out went from 0000 to 1111 in the
                                               high phase
RTL, resets held off by ``test_mode``          output beat 0 at edge 4: got kind 1 ..., expected
                                               kind 0
RTL, passed data rotated in test mode          output beat 940 at edge 1036: got ... data fe9c,
                                               expected ... data fdb5
final, last flop of chain 2 stuck at 0         chain 2: the pattern ... does not reach scan_out[2]
final, chain 1 inverted                        chain 1: the pattern ... does not reach scan_out[1]
final, chains 0 and 1 swapped at ``scan_out``  chain 0: the pattern ... does not reach scan_out[0]
final, east latch of chain 3 always open       shift 0: scan_out went from 1111 to 0111 after
                                               the rising edge
final, west latch of chain 0 open on high      chain 0: the pattern ... does not reach scan_out[0]
final, last flop of chain 0 bypassed           the chains hold 619 to 621 flops, not an even
                                               share
=============================================  ==================================================

Not checked
===========

The bench runs without delays, so a west lockup latch that stays open in
the high phase as well as the low one looks the same as a good one. The
hold margin that the latch gives is for static timing to show, in shift
mode. The data that the tile computes in test mode is not defined, so only
the beats that pass through are compared there.
