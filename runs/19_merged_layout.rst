===========================================================
Run 19: the merged layout before the closing run
===========================================================

The return-path regions (run 14), the ECO stage (run 15) and the clock pins
of the abstracts (run 18) were merged and both levels rebuilt from the
committed files. The tile's DEF and GDS are those of run 11. The tile's LEF
differs only in ``USE CLOCK`` on ``clk``, and the top rebuilt with it gave
the same DEF as before it, so the top's new layout comes from the regions
alone (DEF and GDS equal to those of run 14). The ECO stage changed nothing
at either level.

Sign-off of the top by groups, every check that judges the layout but DRC
(``--only placement,routing,antenna,lvs,corners,parasitics,slack,clocks,electrical,macros,grid,power,ir,sdc,constrained,exceptions,crossings,structure,equiv,levels``):

::

    PASS  slack        42 of 42 items passed, 177 s
    PASS  clocks       16 of 16 items passed, 232 s
    PASS  ir           2 of 2 items passed, 328 s
    PASS  lvs          11 of 11 items passed, 567 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: ... power_mw=123.86 period_ns=7.5 setup_slack_ns=0.45386 hold_slack_ns=0.15448 ...
    SIGNOFF PARTIAL qra_top (not signed off): 20 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, rtl, frozen, drc, rebuilt, goals, faults, record

The project's own checks on the same build all passed:

::

    flat_timing: PASS
    model_check: PASS largest difference -0.002 ns, derate on the tile clock path up to 63 ps at slow
    ok   clk insertion 3.019 ns at g_tile[5].u_tile/out_data[14]$_DFF_P_, limit 4.6
    ok   clk skew 0.187 ns over 16508 flops and SRAMs (...), limit 0.7
    ok   tile clock pins 1.476 to 1.494 ns, spread 0.018, limit 0.1
    clock_check: PASS
    utilization_check: PASS
    scan_shift: PASS qra_tile chains of 620, 621, 620, 621 flops; qra_top chains of 3720, 3726, 3720, 3726, 1608, 69 flops
    reset_xcheck: PASS no control output of the top or the tile unknown in reset or after it, in the RTL and the netlists
    tm2_spacing: PASS 0 TopMetal2 shapes in qra_tile, 0 TopMetal2 shapes in qra_top

==========================  ==========  ==========
figure (top)                run 11      run 19
==========================  ==========  ==========
setup slack, slow           +0.559 ns   +0.454 ns
hold slack, fast            +0.143 ns   +0.154 ns
power, typical              123.5 mW    123.9 mW
IR drop, worst rail         0.143%      0.123%
clk insertion               2.832 ns    3.019 ns
clk skew                    0.202 ns    0.187 ns
==========================  ==========  ==========

The worst setup path is an SRAM read (``u_memory.select_bank`` into the
feeder), whose cells are outside the regions. Its loss of 0.105 ns came
with the re-placement of the top and was not traced further. DRC of the new top was started beside these checks
(``--only drc``) and is reported with the closing run.
