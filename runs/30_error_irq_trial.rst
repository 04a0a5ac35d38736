=====================================================
Run 30: trial of the error interrupt in metal only
=====================================================

Release 1.4 adds the ERROR interrupt (IRQ_STATUS and IRQ_ENABLE bit 3) as a
change in metal only on release 1.3's routed top (specification, "Release
1.4: error interrupt in metal"). This run mapped the change with the first
version of the ECO stage (``eco/error_irq/eco.tcl`` as 12001d9 commits it,
less its hold step) and ran the sign-off command's logic and timing checks
on it, before the script was final and before the bench had its patch.

The base
--------

The tile and the top were built with make from main at f10a4ec, whose
sources and flow for both levels are those of run 28's commit, into a
build folder that held release 1.3's release build (run 28). Make redid every
stage of both levels, since the stage stamps hold the path of the
constraints and run 28 was built in another checkout, and the rebuilt
files came out the same as run 28's, byte for byte (MD5, first 12
digits)::

    242fe4c548e0  qra_top/10_final.def
    9ac79c15205b  qra_top/10_final.v
    f1ea7556d3b7  qra_top/10_final.gds
    f02b28f8870c  qra_top/10_final.odb
    a6445f6579a8  qra_top/10_final_slow.spef
    c5f631d18482  qra_tile/10_final.gds
    77b6c8e42cfb  qra_tile/10_final.def
    a10e77d40485  qra_tile/views/qra_tile.lef
    e242eb15c524  qra_tile/views/qra_tile_slow.lib

The decode nets
---------------

The ECO joins nets of the AHB slave that synthesis left without names. The
stage finds each by its function (``eco/error_irq/nets.py``): the base
netlist is simulated on 4,096 random patterns with the address-phase
registers biased to the addresses in question, and a net matches a role
when it carries the role's value on every pattern. Every net that the
change needs survived synthesis as a net, one net to a role except the read
qualifier, which also has a buffered copy::

    decode net read: _00653_ (fanout 2), net4398 (fanout 5)
    decode net index_irq_status: _00633_ (fanout 4)
    decode net index_irq_enable: _00635_ (fanout 4)
    decode net irq_status_write: _04749_ (fanout 3)
    decode net irq_enable_write: _04654_ (fanout 4)
    decode net start_write: _04747_ (fanout 3)
    decode net sizes_write: _03703_ (fanout 2)
    decode net status_busy: _00646_ (fanout 4)
    decode net start_accept_n: _04751_ (fanout 5)
    decode net hwdata3: net5311 (fanout 1)

These agree with the cones read by hand from the base netlist (for example
``_04751_`` is the NAND3B that feeds the start toggle's XNOR, and
``_04749_`` the write strobe of IRQ_STATUS that clears bits 1 and 2).

The spare map
-------------

Thirteen gates, two flops and one ``buf_4`` from three clusters near the
slave (7, 8 and 16), as the design review's mapping foresaw. Each gate is
the nearest free spare of its kind to the places of the nets that it joins;
the flops are the two ``hclk`` spare flops nearest the slave's
``irq_status`` flops. From the stage's report (spare pin, net, tie net it
left, row of the map)::

    spare_7_aoi0/A1   _00646_  left spare_7_low0   refusal_n: status_busy
    spare_7_aoi0/A2   _03703_  left spare_7_low0   refusal_n: sizes_write
    spare_7_aoi0/B1   _04747_  left spare_7_low0   refusal_n: start_write
    spare_7_inv1/A    _04751_  left spare_7_low3   accept: start_accept_n
    spare_7_nor0/A,B  eco_refusal_n, eco_start_accept  -> eco_error_event
    spare_7_nand0/A,B _04749_, net5311                 -> eco_clear3_n
    spare_8_aoi0      u_ahb.irq_status[3], eco_clear3_n, eco_error_event
    spare_8_inv0      -> eco_status3_next -> spare_7_flop0/D
    spare_7_flop0/Q   u_ahb.irq_status[3]
    spare_16_mux0     A0 u_ahb.irq_enable[3], A1 net5311, S _04654_
    spare_16_flop1/Q  u_ahb.irq_enable[3]
    spare_16_aoi0     u_ahb.irq_status[3], u_ahb.irq_enable[3], _06046_
    spare_16_inv0     -> eco_irq_next -> u_ahb.irq$_DFF_PN0_/D (left _06046_)
    spare_7_nand1     _00633_, u_ahb.irq_status[3]
    spare_16_nand0    _00635_, u_ahb.irq_enable[3]
    spare_16_nand1    -> eco_read_select3
    spare_7_mux0      A0 net5376, A1 _00653_, S eco_read_select3
                      -> eco_hrdata3 -> output5663/A (left net5376)
    spare_7_buf0/A    net1551 (full at 8), X drives u_ahb.error/RESET_B
                      and both flops' RESET_B
    spare_7_flop0/SCD u_ahb.sizes[0]; spare_16_flop1/SCD u_ahb.irq_status[3];
                      u_ahb.sizes[13]/SCD u_ahb.irq_enable[3]
    both SCE          net4223

The port buffer ``output5663`` stays the driver of ``ahb_hrdata[3]``: the
read multiplexer's bit 3 (``net5376``) moved to A0 of the new mux, whose
output took the buffer's A (review finding E1). Bit 3 of the read data is
the mux: the read qualifier where IRQ_STATUS or IRQ_ENABLE is addressed and
its bit 3 is set, and the old bit 3 (0 at those addresses) elsewhere.

Fanout of every joined net, before and after (Liberty's limit is 8)::

    _00646_  4 -> 5     _04749_  3 -> 4     _00633_  4 -> 5
    _03703_  2 -> 3     net5311  1 -> 3     _00635_  4 -> 5
    _04747_  3 -> 4     _04654_  4 -> 5     net5376  1 -> 1
    _04751_  5 -> 6     _06046_  1 -> 1     _00653_  2 -> 3
    net1551  8 -> 8     net4223  3 -> 5

The reset net of the slave's interrupt flops (``net1551``) was full, so the
spare ``buf_4`` took the pin nearest the new flops (``u_ahb.error``'s
``RESET_B``) and drives it and the two new ones (review finding E2). The
read qualifier was joined on ``_00653_`` (2 loads) rather than its
buffered copy. Chain 5 went from 117 to 119 flops: the new flops sit after
``u_ahb.sizes[0]`` and before ``u_ahb.sizes[13]``, the chain's nearest link.

Routing and timing
------------------

The 42 nets whose pins changed were routed again incrementally, with 0
router violations and 0 antenna violations; ``spare_7_low0`` lost all its
loads, so its tie cell now drives nothing. The routed DEF differs from the
base in 47 nets: the 42, and 5 whose wires the router moved
(``_00631_``, ``_00691_``, ``factor_data[1]``, ``factor_valid``,
``net5294``). Timing of the new ends on the extracted layout (stage
report)::

    max at slow to spare_7_flop0/D: 4.242 ns
    max at slow to spare_16_flop1/D: 6.794 ns
    max at slow to u_ahb.irq$_DFF_PN0_/D: 12.888 ns
    max at slow to ahb_hrdata[3]: 3.459 ns
    min at fast to spare_7_flop0/SCD: 0.265 ns (the least of the new ends)

No end needed a delay cell. The hold step that the final script has (a
cluster's delay cell ahead of an end short of the margin) was run once in a
scratch folder with the margin raised to 0.3 ns: it took one delay cell
for ``spare_7_flop0/SCD``, routed three nets again and brought that end to
0.531 ns.

The sign-off command
--------------------

``signoff run signoff/qra_top_error_irq.toml --only
frozen,equiv,rtl,gatesim,structure,constrained,electrical,clocks,slack,corners,parasitics,goals
-j 4 --out build/trial_eco`` (334 s)::

    PASS  structure    7 of 7 items passed
    PASS  frozen       6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  corners      12 of 12 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    FAIL  gatesim      8 of 24 items passed
    ERROR goals        4 of 6 items passed

What concerns the used spares:

- frozen: placement, base_layers, pins, pin_order, outline and clock_tree
  each "0 changes"; cells_added, cells_removed, cells_resized and
  cells_moved 0, nets_rerouted 47.
- equiv and rtl: "1880 of 1880 registers' next states proved equal" (1,878
  in release 1.3), resets and clocks of the same 1,880, 71 of 71 outputs.
  The spare flops were matched to ``u_ahb.irq_status[3]`` and
  ``u_ahb.irq_enable[3]`` with no entry; their output nets carry those
  names.
- electrical: fanout worst 8 of 8 (``_06060_``, a net the ECO did not
  touch), "0 ports meet logic with no buffer or pad between".
- structure: no finding beyond the listed constants and unread inputs; the
  tie cell that now drives nothing is not a finding.
- slack: setup +0.201 ns and hold +0.152 ns, as run 28.
- gatesim: the final and the synthesized netlists read bit 3 set, for
  example "IRQ_STATUS read 0000000f, bits 31:3 not zero" and "IRQ_ENABLE
  read 00000009": release 1.3's bench still expects those bits to read 0.
  The eight runs that touch the interrupt fail on that line in both
  netlists and from every start; the workload, passes, readout and pivots
  runs pass. The reads show bit 3 through the port buffer at the gate level
  (E1's run); the bench gets its patch next.
- goals: update_cycles and die area are measured by checks that this run
  left out; the four cell goals passed.

No check refused a correct metal-only change, so no pending row was
needed. The goal ``nets_rerouted`` is set at this run's 47.
