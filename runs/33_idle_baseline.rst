===========================================
Run 33: idle power of release 1.4's top
===========================================

The block runs one update per keyframe, about 134 us, and is idle for the
rest of the time, with ``clk`` running all along. This run measures the
power of release 1.4's top (the ECO level ``qra_top_error_irq``) while it
is idle, as the baseline against which gating the compute clock between
updates will be judged.

What was run
------------

An empty build folder at 9354a95 was built with ``make LEVEL=qra_tile
final gds views THREADS=4`` and ``make eco-error-irq THREADS=4`` (tile,
release 1.3's top and the ECO level, 7 minutes). Then, at f553ede::

    make power-idle TOP_LEVEL=qra_top_error_irq THREADS=4

which took 2 min 45 s. It runs the sign-off's power check twice. First the
tile's, with the tile bench's ``idle`` run as the workload. That run sends
a marker, a forwarded R row of 12 elements and a marker (``in_valid`` high
from 225 to 330 ns, ``out_valid`` from 379 to 484 ns) and ends at 787.5 ns.
The window is 500 to 780 ns, 37 cycles in which the clock runs and no
beat enters or leaves. Then the top's, on a copy of the ECO level's design
with the idle testbench (``tb/qra_idle_tb.sv``) as its bench and the tile
counted at its idle figure (``macro_mw.qra_tile = 1.9699``).

The testbench applies both resets, writes SIZES (P 1, F 1, M 44) and START,
loads 48 factor beats and takes the 8 prior beats of the read-out, and
polls STATUS until DONE. It then withdraws every beat and, from the next
whole microsecond, keeps both clocks running for 25 us, reads STATUS once a
microsecond and checks that it reads DONE alone and that no port offers or
takes a beat::

    update: 48 factor beats taken, 8 prior beats read out, DONE after 101 STATUS reads
    FIGURE idle_start_ns 4000
    FIGURE idle_end_ns 29000
    BENCH PASS

The sign-off's design and bench checks pass on a configuration with this
bench (14 of 14 and 5 of 5 items; the run simulates 29 us in 0.28 s). The
bench fails as it should on two bad inputs: a stand-in top whose STATUS
never shows BUSY ("STATUS right after START: 00000000 ... expected
00000001"), and a copy of the bench that writes START again as the window
opens ("STATUS in the idle window ...: 00000001 (busy 1 ...), expected
00000002").

Report lines
------------

The tile::

    PASS  power        3 of 3 items passed, 69 s
            note: activity is counted from 500 to 780 ns of the run's 787.5
    figures: power_mw=1.9699

The top::

    PASS  power        4 of 4 items passed, 89 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: activity is counted from 4000 to 29000 ns of the run's 29000
            note: the power of qra_tile is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    figures: power_mw=30.527

The same target on release 1.3's top (``make power-idle``) reads 30.524 mW,
so the ERROR interrupt's spares add 3 uW.

The split
---------

``scripts/power_split.py`` sorts the instances of the power check by the
timer's own groups (clock network, registers) and by cell (SRAMs, tiles),
and checks its sums against the report's figures. The workload column
comes from the normal power check of the same build (``signoff run
signoff/qra_top_error_irq.toml --only power``, whole run ``workload``, 148
us), with each tile at its own workload run (``signoff/qra_tile.toml``,
17.241 mW).

=====================  ===================  ===================
                       idle (mW)            workload (mW)
=====================  ===================  ===================
clock tree             8.201                8.200
clock gates            0.002                0.002
registers              10.405               10.234
logic                  0.099                1.516
SRAMs                  0.001                3.029
top's own cells        18.708               22.980
tiles                  11.819 (6 x 1.970)   103.446 (6 x 17.241)
total                  30.527               126.43
=====================  ===================  ===================

Idle draws 24% of the workload's power. The top's own cells draw 81% of
their workload power while idle, because almost all of it is the clock
tree and the clock pins of ungated flops. The tiles drop to 11% of their
workload power, since their clock gates close.

In each tile (1.970 mW idle, 17.241 mW in the workload): clock tree 1.039
mW, clock gates 0.183 mW, registers 0.747 mW and logic 0.001 mW. Counting
the tiles' cells with the top's, the clock network draws 15.5 mW (51%) of
the idle 30.5 mW, and registers 14.9 mW (49%).

By unit at the top:

=====================  ==========  =======
unit                   idle (mW)   share
=====================  ==========  =======
tiles                  11.819      38.7%
clock tree             8.201       26.9%
``u_memory``           1.937       6.3%
``u_return``           1.882       6.2%
``u_factor_fifo``      1.547       5.1%
``u_prior_fifo``       1.542       5.1%
``u_sequencer``        1.256       4.1%
``u_feeder``           0.638       2.1%
``u_readout``          0.582       1.9%
spare cells            0.568       1.9%
``u_ahb``              0.332       1.1%
six other units        0.223       0.7%
=====================  ==========  =======

What still toggles
------------------

The power check's activity shows that, in the window, only clock pins and
the STATUS polling toggle at the top: 2,523 pins at the ``clk`` rate, 307
at the ``hclk`` rate, and 94 pins at 2 toggles a microsecond (the AHB
inputs, the slave's decode and ``ahb_hrdata``). No data net of the compute
domain moves. The registers' 10.4 mW is the clock pins of 1,734 ungated
``clk`` flops, about 5.8 uW each (``u_memory`` 333, ``u_return`` 326, each
FIFO 268, ``u_sequencer`` 217, ``u_feeder`` 104, ``u_readout`` 101, spare
flops 97, the rest in ``u_mbist`` and the synchronizers). The 124 flops of
``u_mbist`` behind the top's one clock gate are still. The ``hclk`` domain
draws 0.56 mW (its tree 0.21 mW and 120 flops 0.35 mW), so 18.05 mW of the
top's 18.71 mW hangs on ``clk``.

The top 15 instances are all buffers of the top's ``clk`` trunk and
balance trees, ``sg13g2_buf_16`` each::

    clkbuf_0_clock_balance_west_south_net        sg13g2_buf_16   clock tree   0.0614 mW
    clkbuf_0_clock_balance_west_north_net        sg13g2_buf_16   clock tree   0.0531 mW
    clkbuf_0_clock_balance_strip_east_net        sg13g2_buf_16   clock tree   0.0529 mW
    ...
    clock_west_half_0                            sg13g2_buf_16   clock tree   0.0476 mW
    clock_east_half_0                            sg13g2_buf_16   clock tree   0.0447 mW
    clock_balance_strip_west                     sg13g2_buf_16   clock tree   0.0440 mW
    clkbuf_4_2__f_clock_balance_west_south_net   sg13g2_buf_16   clock tree   0.0437 mW

In each tile 318 pins toggle, all on ``clk``: the tree above the 91 clock
gates, which are all closed, about 121 ungated flops (55 at the tile's
level, 34 spare flops, 16 each in the rotator and the boundary cell) and
the 8 lockup latches. The spare flops on the clock trees cost 0.57 mW at
the top and 0.20 mW in each tile, 1.74 mW in all (5.7% of idle).

What is estimated
-----------------

- Each tile counts at its own idle run's power, a 280 ns window of the tile
  bench after a marker and a forwarded row, and not from its activity
  inside the top. In the top's window no beat reaches a tile either.
- The SRAMs' Liberty gives power for accesses only, so with ``A_MEN`` low
  the clock edges cost nothing and the eight banks read 0.1 uW of leakage
  each. A real macro may draw some clock power.
- Activity comes from a zero-delay run, so glitch power is left out, at the
  typical corner (1.20 V, 25 C).
- The window holds the STATUS polling once a microsecond. The whole logic
  group is 0.099 mW, so the polling is negligible.
- Static IR drop was not run on the idle activity, since it is below the
  workload's.
- With the normal configuration, the top's workload check counts each
  tile at its own sign-off run's power. This build folder held no such run,
  so that check read 22.980 mW with the tiles at nothing (only its note says
  so). The workload column adds the tile's workload run by hand.
