=====================
Run 15: the ECO stage
=====================

The layout has a stage between detailed routing and the final stage now
(``make eco``, ``flow/eco.tcl``), which writes ``9_1_eco.odb``. It extracts
the routed layout, scales the capacitance for the slow and fast corners as
the final stage does, and reports the worst slacks and the slew,
capacitance and fanout violations in ``9_1_eco.rpt``. A repair runs only
where an end misses or a limit is broken, and then aims at the margins of
the earlier stages. The top reaches this stage with 0.025 ns of hold, below
its margin of 0.10 ns, and the clock trim of the final stage brings that to
+0.132 ns. Repairing every end to its margin here would add hold cells to a
layout that meets every check.

During repair the cells that drive clock nets, the clock nets and the
macros are held with dont_touch, and setup repair leaves out its last
steps, which may change the clock tree. The stage then compares every
cell and net with a snapshot taken before repair. If nothing changed, it
copies the routed database and says so. Otherwise the new and resized
cells are legalized with every other cell locked, the nets of all changed
cells lose their wires and are routed again, antennas are checked, and the
layout is saved and extracted again. The stage fails if the router or the
antenna check leaves a violation, or if a cell or net of the clock network
or a macro has changed. The final stage reads this database, and the top's
clock trim reads this stage's extraction.

Today's layouts
===============

Both levels were rebuilt from the committed files through the new stage.
The figures are those that the stage sees on the routed layout.

=====  =============  ==============  ============  ======  =========  ====
level  setup, slow    flops, slow     hold, fast    limits  result     time
=====  =============  ==============  ============  ======  =========  ====
tile   0.000 (1)      +0.122          +0.051        0       unchanged  4 s
top    +0.356         +0.512          +0.025        0       unchanged  4 s
=====  =============  ==============  ============  ======  =========  ====

(1) the lockup latches borrow time.

Both logs end with::

    ECO repair: 0 inserted, 0 removed, 0 resized, 0 moved cells, 0 nets changed
    ECO: no repair needed; the database is unchanged

``9_1_eco.odb`` is byte-identical to ``9_route.odb`` at both levels, and the
top's ``9_1_eco.spef`` equals the extraction of the routing stage but for
its date line. The final DEF and GDS of both levels, rebuilt through the
new stage, are byte-identical to those built before it:

=====  ==========================  ==========================
level  10_final.def (sha256)       10_final.gds (sha256)
=====  ==========================  ==========================
tile   ``19c2e68839d2c342...``     ``c43ac198aa317f63...``
top    ``fdcb347ee8a5f1f2...``     ``60251ca11f3a43ef...``
=====  ==========================  ==========================

Demonstration
=============

A scratch copy of the routed tile was given an SDC with one more line,
``set_timing_derate -late 1.08 -cell_delay -data``, which slows the data
cells by 8% where the specification has 5%. Two ends of the gain stage
then missed setup at the slow corner. Setup repair resized two cells of
that path, the router took up their 8 nets again with no violation, and
the antenna check found none::

    worst max slack at slow to edge-triggered registers: -0.067 ns
    ECO: 0 inserted, 0 removed, 2 resized, 0 moved cells, 0 nets changed, 8 nets routed again, router violations: 0, antenna violations: 0
    resized _09789_: sg13g2_a21oi_1 to sg13g2_a21oi_2
    resized _09844_: sg13g2_a21oi_1 to sg13g2_a21oi_2
    worst max slack at slow to edge-triggered registers: 0.007 ns

=================================  ===============  ==============
end (slow, setup)                  routed (ns)      after ECO (ns)
=================================  ===============  ==============
u_element_gain.high_product[24]    -0.067           +0.036
u_element_gain.high_product[25]    -0.065           +0.038
worst flop path of the tile        -0.067           +0.007
hold at fast                       +0.051           +0.051
=================================  ===============  ==============

The stage took 5 s. The final stage then ran on the copy. It placed
19,355 fill cells, the placement check passed, and the clock arrivals at
the flops were those of the committed tile (1.182 to 1.349 ns at slow).

The stage's own check was seen to fail twice on a bad input, each time
without writing a database. A copy of the script that swapped one clock
buffer from sg13g2_buf_8 to sg13g2_buf_16 after repair stopped with ``ECO
changed the clock network or macros: clkbuf_2_2__f_clk``. A copy that ran
the router with ``-droute_end_iter 0`` on a larger repair (the hold trial
below) left 4 violations and stopped with
``ECO left router or antenna violations``.

Not checked
===========

- The antenna half of that check has not been seen to fail.
- A trial with a hold uncertainty of 0.12 ns left 18 ``out_*`` ends short
  of hold at the fast corner by up to 0.019 ns. Hold repair added 299 delay
  cells elsewhere, reported that it could not meet every hold check within
  the margin, and left 17 of those ends at up to -0.020 ns. Each ``out_*``
  port already has a hold cell from the earlier stages. We did not find why
  the repair passes them over.
- No sign-off run was made on the repaired copy. Its routing rests on the
  router's count and the antenna check.
- The top has not been through a repair. Its clock trunk is held by the same
  dont_touch and check as the tile's tree, which were seen to work only on
  the tile.
