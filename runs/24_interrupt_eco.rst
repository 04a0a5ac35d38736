Run 24: the interrupt ECO
=========================

The final database script of the interrupt ECO (``make eco-interrupt``)
ran on release 1.1's top, rebuilt from main byte for byte as released. The
result was judged by the sign-off command with every check but DRC,
mutants and the record (DRC and mutants ran in the release run, run 25), by
the own checks on the ECO level (``make own-checks-eco``), and by ``make
eco-figures`` on both databases. The region that the ECO changed, with its
new cells selected and the wires hidden, is in
``qra_top_interrupt_region.png``.

From the script's report::

    reused: u_compute_reset_hclk.u_bypass
    clock: clkbuf_leaf_eco_irq_0_hclk (sg13g2_buf_8) on clknet_1_0__f_hclk drives 5 flops
    clock: clkbuf_leaf_eco_irq_1_hclk (sg13g2_buf_8) on clknet_1_1__f_hclk drives 5 flops
    scan: 10 flops between u_ahb.bist_element\[1\]$_DFFE_PN0P_ and rebuffer5487, the first of 3 cells to scan_out[5]: ...
    routing: 198 nets routed again, router violations: 0
    timing after the first route: setup at slow 0.274 ns, hold at fast 0.142 ns, limit violations: slew 0, capacitance 0, fanout 0
    repair: nothing to repair
    antenna violations: 0
    ECO: 115 cells added, 15 removed, 0 resized, 0 moved, 1200 fill cells replaced, 198 nets with new pins

From the sign-off command::

    PASS  equiv        6 of 6 items passed
    PASS  frozen       5 of 5 items passed
            note: placement: frozen.except allows 15 changes
            note: pins: frozen.except allows 1 changes
            note: clock_tree: frozen.except allows 12 changes
    PASS  goals        7 of 7 items passed
    PASS  faults       10 of 10 items passed
    SIGNOFF PARTIAL qra_top_interrupt (not signed off): 30 passed; not run: mutants, drc, rebuilt, record

and from the own checks::

    ok   hclk insertion 0.501 ns at u_ahb.bist_bank[2]$_DFFE_PN0P_, limit 4.6
    ok   hclk skew 0.017 ns over 117 flops and SRAMs (u_ahb.irq$_DFF_PN0_ 0.451 to u_ahb.bist_bank[2]$_DFFE_PN0P_ 0.468), limit 0.7
    ok   design: irq on the south edge on Metal4, between the ahb_* hclk hresetn pins and the mbist_* pins
    ok   chain 5: 117 flops on hclk, between the ports, the last 10 appended
    scan_shift: PASS qra_tile chains of 620, 621, 620, 621 flops; qra_top_interrupt chains of 3720, 3726, 3720, 3726, 1761, 117 flops
    own checks of qra_top_interrupt: all passed

Before and after
----------------

Sign-off figures are at the slow corner for setup and at the fast corner
for hold, on the command's own extraction. The figures marked (flow) come
from ``make eco-figures`` on the flow's extraction, (own) from the own
clock check.

======================================  ====================  ====================
figure                                  release 1.1 (run 22)  ECO level (run 24)
======================================  ====================  ====================
setup, func                             +0.549 ns             +0.549 ns
hold, func                              +0.154 ns             +0.154 ns
setup, shift                            +6.132 ns             +6.139 ns
hold, shift                             +0.154 ns             +0.154 ns
setup and hold, func (flow)             +0.274, +0.142 ns     +0.274, +0.142 ns
``hclk`` insertion, skew (own, (1))     0.483 ns, 0.005 ns    0.501 ns, 0.017 ns
``hclk`` sinks                          107                   117
``hclk`` mean arrival                   0.446 ns              0.457 ns
AHB port registers (flow)               0.449 ns (98 flops)   0.460 ns (the same
                                                              98), 0.461 ns (6 new)
``irq`` flop (flow)                     n/a                   0.451 ns
port skew                               0.037 ns              0.037 ns
cells placed, logic cells               10,316, 6,987         10,416, 7,047
flops                                   1,868                 1,878
utilization (own)                       52.4%                 52.5%
power, IR drop                          123.1 mW, 0.122%      123.2 mW, 0.122%
wire length                             935,484 um            942,210 um
global route from scratch (flow)        9 over, 113%          6 over, 112%
======================================  ====================  ====================

(1) on the flow's extraction, since this build had no sign-off extraction of
the top; on the sign-off's own extraction the release run reads 0.480 and
0.006 ns before and 0.497 and 0.017 ns after (run 25).

The frozen figures: 115 cells added, 15 removed (exactly the cells that the
frozen table lists), none moved or resized, 259 nets routed again. The
new leaves hang one level below the root's branches, like the old leaves,
so the new flops arrive within the old spread, and the extra load of one
leaf buffer on each branch moved the released flops by about 0.011 ns.

The router rewired short pieces of 60 unchanged nets near the new cells,
with the same pins, among them the four ``hclk`` leaf nets beside the
slave. The ``hclk`` figures above include that. How much of the growth in
wire length it accounts for, beside the new nets, was not measured.
