=======================================================
Run 23: trial of the interrupt ECO on release 1.1's top
=======================================================

Release 1.2 adds the completion interrupt as a functional ECO on release
1.1's routed top (specification, "Release 1.2 as a functional ECO"). Before
the frozen table's targets were fixed, the first version of the database
script ran on the top rebuilt from main, which came out byte for byte as
release 1.1's (GDS, DEF and netlist of both levels, against the release
run's build). The trial was then judged by the sign-off command without DRC
and mutants, by the own checks on the ECO level, and by a global route from
scratch (``make eco-figures``).

Counts
------

The script found 10 new registers and 4 changed outputs (``ahb_hrdata[2:0]``
and ``irq``) in the patched netlist, and 98 gates in their cones, one of
which (the bypass mux of the ``hclk`` reset synchronizer) the database
already held. From its report::

    fanout: 4 new loads of u_ahb.data_index\[0\] on 1 buffers from u_ahb.data_index\[0\]
    fanout: 10 new loads of net1542 on 2 buffers from net1542
    clock: clkbuf_leaf_eco_irq_0_hclk (sg13g2_buf_8) on clknet_1_0__f_hclk drives 5 flops
    clock: clkbuf_leaf_eco_irq_1_hclk (sg13g2_buf_8) on clknet_1_1__f_hclk drives 5 flops
    swept: 15 cells: _06229_ _06237_ _06238_ _06239_ _06241_ _06245_ _06246_ _06248_ _06249_ _06250_ _06251_ _06252_ _06253_ _11611__1365 _11612__1366
    routing: 198 nets routed again, router violations: 0
    timing after the first route: setup at slow 0.274 ns, hold at fast 0.142 ns, limit violations: slew 0, capacitance 1, fanout 0
    repair: 2 cells added or changed, 37 fill cells taken out, 4 nets routed again, router violations: 0
    ECO: 117 cells added, 15 removed, 0 resized, 0 moved, 1237 fill cells replaced, 201 nets with new pins

The sign-off's frozen figures agreed: ``cells_added=117 cells_removed=15
cells_resized=0 cells_moved=0 nets_rerouted=262``. Global routing of the
whole level from scratch ended 8 tracks over (release 1.1's top: 9), with
the tightest area at 113% in both. The targets were set from these counts:
no cell moved, exactly the 15 removed cells, at most 200 added.

What failed
-----------

Three faults showed up, and each changed the script:

- The new flops were stitched after the repeaters that carry the ``hclk``
  chain to ``scan_out[5]``, 3.2 mm east at the far end of the south edge,
  so the last new flop drove that wire alone and broke its capacitance
  limit. The repair buffered it (``max_cap5826``), and with the flow's 10%
  margin also buffered ``net5183``, a memory BIST bus net that met its
  limit (``max_cap5827``, 0.6 mm north). Fix: the new flops go after the
  chain's last flop, ahead of its repeaters, and the ECO repairs without
  margin.
- The nearest-neighbour order put ``u_ahb.irq`` between the two stages of
  the new synchronizer, so its first stage drove an unrelated scan input.
  The floorplan check, made to finish on a routed top for this release,
  failed it::

      FAIL design: 10 synchronizers, none split or ended by a chain

  Fix: a new flop whose D is another new flop's Q follows it directly in
  the chain.
- The new flops and their nets were named with plain brackets, while the
  database keeps them escaped (``u_ahb.sizes\[1\]``). The sign-off's own
  extraction then lost them::

      FAIL  parasitics   0 of 3 items passed
            fail slow_1p08V_125C: 20 of 10750 loaded nets have no or partial parasitics (unrouted or open?): clknet_leaf_eco_irq_0_hclk, ...
      ERROR power        error run: the parasitics do not fit the layout (net u_ahb.irq_status\[1\]$_DFF_PN0_ not found)

  Fix: names are escaped as the database keeps them.

The other checks passed, among them ``equiv`` (the routed netlist against
the patched RTL's), ``rtl``, ``crossings``, ``frozen``, ``slack``,
``clocks``, ``electrical`` and ``goals``. ``levels`` and the LVS of the
tiles failed only because no run of the tile had judged this build's tile
GDS; ``make signoff`` now runs the tile's sign-off before the two tops'.

The router also rewired short pieces of 60 unchanged nets near the new
cells, the four ``hclk`` leaf nets beside the slave among them, with their
pins unchanged. Marking every other net as not to be touched changed
nothing (59 nets).

After the fixes
---------------

==============================  ==========  ==========
figure                          trial       script
==============================  ==========  ==========
cells added                     117         115
cells removed                   15          15
cells moved or resized          0           0
fill cells replaced             1,237       1,200
nets with new pins              201         198
global route from scratch       8 over      6 over
repair after routing            2 buffers   none
floorplan check                 37 of 38    38 of 38
==============================  ==========  ==========

The ECO run with the final script is run 24.
