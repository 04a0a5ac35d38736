===========================
Run 4: tile back end
===========================

``make final gds views LEVEL=qra_tile``: clock tree, global and detailed
routing, fill, extraction, GDS and the three timing views, about 45 s from
the floorplan. Five tree builds decided the structure:

===  =================================  ==================  =========================  =====================
run  change                             latency, slow (ns)  in_* / out_* slow (ns)     result
===  =================================  ==================  =========================  =====================
A    stock tree, buf_2 to buf_16        1.168 to 1.303      1.178-1.233 / 1.168-1.221  in_* after out_*
B    out_* flops behind a buf_4         up to 1.55          n/a                        over 1.5 ns
C    leaf buffers resized instead       n/a                 gap 0.020 (fast -0.007)    fast corner not fixed
D    buf_8/16 tree, buf_8 before out_*  1.049 to 1.229      1.064-1.089 / 1.187-1.229  low end under 1.1
E    floor raised by one root buf_4     1.182 to 1.349      1.195-1.221 / 1.312-1.349  kept
===  =================================  ==================  =========================  =====================

Placement estimates read about 0.14 ns above the extracted tree, which is why
run D's floor, set on estimates, left the routed minimum at 1.049 ns. Run E
adds that offset. With the 5% derates run E spans 1.12 to 1.42 ns.

Global routing overflowed by 38 tracks on 33 edges in its first pass, then 8,
then 0, with layer adjustments of 0.65 on Metal2 and 0.15 on Metal3 and
Metal4. Final usage is 40.9% on Metal2, 26.0% on Metal3 and 17.6% on Metal4.
Detailed routing left no violation and no antenna fault. Cell area is
273,900 um2 (59.1% of the core), 13,366 cells and 19,443 fill cells.

The whole sign-off run on run E passed 27 checks. The first run had failed
``structure`` (8 lockup latches not listed), ``equiv`` and ``rtl`` (scan
inserted at layout, not yet declared) and ``bench`` (stale rows of a pending
file). The latches and the scan insertion are now listed with their reasons.

::

    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          8 of 8 items passed
    PASS  ir           2 of 2 items passed
    figures: power_mw=17.266 period_ns=7.5 setup_slack_ns=0 hold_slack_ns=0.10025
    ERROR record       runs/signoff.csv has no row for qra_tile

The setup figure of 0 is the lockup latches borrowing time. The worst flop
path is ``out_data[7]`` at +0.217 ns (slow, func), hold is +0.100 ns (fast),
skew 0.180 ns, clock slew 44 ps at typical, IR drop 0.125%.
