# QR array

The QR array is the marginalization engine of the odometry chip: a
Givens-rotation QR engine that triangularizes a 48-column stacked matrix (up to
48 prior rows above up to 32 factor rows) in 16-bit fixed point and sends out
the new square-root prior. It is built on IHP SG13G2 at 133 MHz as six
identical hardened tiles (`qra_tile`, one folded row of the triangular array
each) and a top level (`qra_top`) with eight 256x32 SRAMs, the pass sequencer,
two streaming ports, an AHB-Lite slave on a 66 MHz fabric clock, a memory
BIST that runs March C- on all eight SRAMs in 42 us, and a level interrupt
for the end of an update or a memory test, a compute reset and every refused
write.

![top level after routing](runs/qra_top_final.png)

The routed top level of release 1.4 (run 32 in `runs/`): the SRAM field at
the west, the six tiles in one row, the three return-path regions along the
north strip, the memory BIST controller's region at the south edge under the
SRAM field, and the spare clusters, highlighted and numbered (release 1.3's
are drawn larger in `runs/qra_top_spares.png`). The three clusters that the
error interrupt uses are drawn in `runs/qra_top_error_irq_region.png`.

Release 1.4 adds the ERROR interrupt, bit 3 of `IRQ_STATUS` and
`IRQ_ENABLE`, raised by every refused START and every size write refused
during an update (interface, "IRQ_STATUS and IRQ_ENABLE fields"). It is a
change in metal only on release 1.3's routed top: 16 spare cells of three
clusters beside the AHB slave, cut tie connections and new wires, with
every cell of release 1.3 at its master, place and orientation, and the
tile, ports, pins, constraints and limits unchanged (specification,
"Release 1.4: the error interrupt in metal"). Release 1.3's RTL and scripts
stay on main as they are, and make still builds its top; the change is the
ECO level `qra_top_error_irq`, made by the RTL, bench and reset-check
patches and the stage in `eco/error_irq/`. Release 1.4 hands over release
1.3's tile and the ECO level's top.

## Targets

Measured on the routed layouts at the slow corner (1.08 V, 125 C) with 5% OCV
for setup and at the fast corner (1.32 V, -40 C) for hold. The figures of
release 1.4 come from run 32, its release run: `make signoff` and `signoff
run --release` on a clean clone. Its tile is release 1.3's, rebuilt byte for
byte, and its top is the ECO level. Release 1.3's figures (run 28) stand
beside them. Runs are listed in `runs/README.rst`.

| target | limit | tile | top | release 1.3 (tile; top) |
|---|---|---|---|---|
| compute clock | 7.5 ns, uncertainty 0.25/0.05 ns | setup met (worst flop path +0.424 ns), hold +0.109 ns | setup +0.201 ns, hold +0.152 ns | the same; setup +0.201 ns, hold +0.152 ns |
| fabric clock | 15 ns | n/a | met in sign-off; by the layout tool's timer setup +3.459 ns (the new `ahb_hrdata[3]` read through the spares), hold +0.148 ns | n/a; the same timer: setup +4.475 ns, hold +0.148 ns |
| port budgets | factor 3.0, prior 3.4, AHB and `irq` 6.8 ns | n/a | met, smallest margin +0.91 ns (`ahb_hrdata[3]` +4.00 ns) | n/a; met, smallest margin +0.91 ns |
| `update_cycles * tiles / 6` | 18,900 | n/a | 17,762 at six tiles | 17,762 at six tiles |
| memory test | none | n/a | 5,636 cycles (42.3 us), every fault where predicted | the same |
| L_PIVOT, L_ELEM | 21 cycles each | 20 and 20 (tile RTL unchanged) | n/a | 20 and 20 |
| utilization | tile about 60%, top about 52% | 60.1% | 52.7% | 60.1%; 52.7% |
| aspect | tile about 2:1 tall, top about 2.5:1 wide | 2.0 | 2.5 | 2.0; 2.5 |
| outline | tile 490.56 x 971.46 um, top 4,074.24 x 1,640.52 um | 476,559 um2 | 6,683,872 um2 | the same |
| pins | as in release 1.2's abstract | the same | the same (sign-off's frozen pins and pin order) | the same, 56 and 178 pins |
| cells (synthesized, buffers and ties aside) | tile 24,000, top 13,000 | 11,490 | 7,032 in the patched RTL's synthesis; the layout keeps release 1.3's 11,575 placed cells, none added, removed, resized or moved | 11,490; 7,038 |
| spare cells | every cell within 150 um (tile) or 250 um (top) of a cluster | 17 clusters, 144.3 um, none used | 50 clusters, 230.8 um; 16 used, 684 left | 17, 144.3 um; 50, 230.8 um |
| channels between tiles | 15 um at most | n/a | 10.08 um | 10.08 um |
| clock insertion | 4.6 ns | n/a | 3.149 ns (`clk`), 0.487 ns (`hclk`) | 3.149 ns, 0.486 ns |
| clock skew | 0.7 ns | 0.245 ns | 0.232 ns (`clk`), 0.010 ns (`hclk`) | 0.245 ns; 0.232 ns, 0.010 ns |
| tile latency | 1.0 to 1.6 ns (planned 1.1 to 1.5) | 1.251 to 1.449 ns | 1.245 to 1.460 ns in place | the same |
| static IR drop | 3% per rail (tile 2%, top 1%) | 1.41 mV (0.117%) | 0.134%; 0.139% during a memory test | 0.117%; 0.134%, 0.139% during a memory test (run 29) |
| power (typical) | none | 17.2 mW | 126.4 mW; 152.8 mW during a memory test | 17.2 mW; 126.4 mW, 152.8 mW during a memory test (run 29) |
| routing layers | tile Metal1-4, top Metal1-5, no TopMetal2 | met | met, 0 TopMetal2 shapes; the ECO changes Metal1 to Metal5 and Via1 to Via4 only | met; met |
| tile models against flat timing | 100 ps | n/a | 28 ps | 28 ps |
| mutants (own bench) | 26 of 30, control 14 of 20 | 30 of 30, 20 of 20 | 28 of 30, 19 of 20 | 30 of 30, 20 of 20; 28 of 30, 19 of 20 |
| coverage (lines, branches) | 90% each | 100%, 100% | 99.3%, 98.0% | 100%, 100%; 99.3%, 98.0% |

The raw cycle count is given because it grows a little less than in proportion
to 6 / `NUM_TILES`, so the normalized goal is easier below six tiles.

## Status

Release 1.4 is judged by its release run, run 32: one `make signoff` with
`--record` from a clean clone of f27c45a with an empty build folder, which
rebuilds the tile, release 1.3's top and the ECO level, and `signoff run
--release` on the three levels on what it built. The release commit adds
only documents and run records to the commit built.

- `qra_tile`: SIGNOFF PASS (29 checks with `--record`, 30 with `--release`)
- `qra_top` (release 1.3's top, the ECO's base): SIGNOFF PASS (31 checks with `--record`, DRC with the kit's extra rules; 32 with `--release`)
- `qra_top_error_irq` (the top that is handed over): SIGNOFF PASS (32 checks with `--record`, DRC with the kit's extra rules; 33 with `--release`, `frozen` and the cell goals included)
- The project's own checks (flat timing, model check, clock check,
  utilization, scan shift, four-state reset check, TopMetal2 spacing, the
  SRAM fault run of the memory BIST, and the floorplan check of the routed
  tile and both tops) and the memory test's power and drop on both tops:
  every one passed. `make gds-layers` lists the masks that the ECO
  changes.

Nothing is pending: there is no `signoff/pending`. The figures of all three
levels are recorded in `runs/signoff.csv`.

**RTL freeze.** The RTL was frozen at release 1.0. Release 1.1 changed it to
add the memory BIST. Release 1.2 changed it only through the ECO's patch,
and release 1.3 applies that patch to `rtl/`, with the interrupt ECO as its
reason, and changes nothing else (run 26 shows the sources equal to release
1.2's patched copies). Release 1.4 changes the RTL only through the ECO's
patch of `qra_ahb` (`eco/error_irq/rtl.patch`), whose reason is the ERROR
interrupt asked for after release 1.3; `rtl/` stays release 1.3's. A later
RTL change needs a reason from a report, a review or a failing test.

## Open items

- No metal or active fill: the densities are below the kit's minimums and the
  chip adds fill (integration notes, "Fill"). A fill at the kit's rules costs
  up to 0.21 ns of setup slack at the top (run 16, on release 1.0's layout,
  an estimate, since the extraction takes fill as grounded). It has not been
  measured again since.
- The memory BIST does not find retention faults (it has no pause),
  neighbourhood pattern-sensitive, linked or read-disturb faults, and does
  not reach the SRAMs' functional inputs or the port select inside the
  macro (specification, "Memory BIST").
- Mutants: at the top `u_feeder.due` and `g_tile[5].sum_valid` never reset
  survive as in release 1.0 (no output can differ within the
  specification, run 12), and in control the BIST's result registers never
  loading (`qra_mbist.sv` line 443), which only the SRAM fault run (`make
  bist-faults`) reaches; the run catches it and is seen to fail on it as a
  planted fault. On the ECO level the locked draw gives the same 28 of 30
  and 19 of 20, but no mutant of it falls on the new bit-3 logic, so
  mutation has not exercised the ERROR interrupt. Its bench cases have:
  the patched bench fails on release 1.3's RTL, and release 1.3's bench on
  the ECO level's netlists (run 30). A review draw with
  another seed (not the sign-off's) also had none there and read 25 of 30,
  below the bar of 26, and 17 of 20 (bar 14): its survivors are in older logic (the
  BIST compare and element count, the gain unit, the scan enable and test
  clock gate, the SRAM mask and the sequencer) and have no test yet.
- Bench weaknesses: every fault of the specification's fault table is first
  found in the solid pass or the mask element, so no fault shows what the
  checkerboard pass adds (its mapping is checked operation by operation in
  the fault run); the `hresetn` sweep across the refusal crossing can only
  read 0; the update after the passing memory test is N = 48, not the full
  workload. From release 1.0: the top's flush cannot tell an open
  `scan_out[5:4]` in the final netlist from the RTL's tied-low output when
  both are stuck at 0 (the scan shift simulation of the netlists covers
  it); a west lockup latch that is open in both phases passes the
  zero-delay flush; prior data is not checked in test mode, where it is
  undefined; the reset check simulates the synthesized netlists, not the
  routed ones, and not in test mode. From the interrupt's bench changes
  (release 1.2): `irq` is not checked in test mode, where it carries no
  meaning; RESET and BIST are never set in the same cycle, and no reset is
  swept across the BIST finish crossing; RESET was always seen at the third
  `hclk` edge after `rst_n` fell, never at the fourth that the interface
  allows; in draws other than the sign-off's (seeds 2 and 3, run for review
  only) `compute_reset_seen` never reset survives, since `hclk` runs
  through the minimum `hresetn` and reloads the flop with its reset value,
  so no legal stimulus shows it. From the ERROR bench (release 1.4): the
  12 runs took 62 s by the sign-off's count in one run on the ECO level
  with the machine busy with other jobs, against the design's 40 s (a
  note, not a failure); the release run's count was 38.3 s. The reset
  check runs on the synthesized netlist of the patched
  RTL, not on the routed ECO netlist, so a used spare flop's `RESET_B` left
  on its tie in the layout is seen by the equivalence check's reset items
  but not by the reset check.
- Layout: global routing of both levels ends with no edge over (run 28).
  At the top that needed 50% of Metal2 and 5% of Metal5 kept for the
  router (0.55 and 0.15 before), because the wires that cross the gap
  between the SRAM columns left one to five edges there one track over
  (run 27); the tightest area of that gap stays at 115% of what detailed
  routing can fill, which it routes clean. The write packer stands in the
  strip east of the SRAM field; a placement region for it was not tried.
- Layout: the top's worst setup path is now the compute reset's way from
  its synchronizer in the west to `g_tile[5].rst_n`, about 3.5 mm through
  some 30 repeaters that repair strung along it, at +0.201 ns (release
  1.2's worst was +0.549 ns). It meets the limit and was not restructured.
- The top's sinks are balanced against the tile flops' mean latency as a
  setting (1.35 ns for this tile). A tile whose tree changes needs the
  setting changed with it; the own clock check fails otherwise, as it did
  in run 27.
- Spare cells: release 1.4 used 16 of the top's 700 spare gates and
  flops. Only one `hclk` spare flop is left on the top (the pass gave
  three; the two used were 237 and 263 um from the slave's interrupt
  flops), so a later change
  in metal that needs more than one new `hclk` register cannot be made
  with spares. The top holds 50 clusters, about twice the plan's
  estimate, because the pass covers the free rows as well as the placed
  cells (run 27); covering only where later cells can appear was not
  tried. A cell put later into a 10 um tile channel far from the strips
  could fall out of reach, since the pass cannot cover the channels; none
  is there now. The floorplan check does not check that free spare gate
  outputs stay open or that every tie cell of a cluster drives something;
  since release 1.4 the tie cell `spare_7_tielo0` drives nothing.
- The ECO stage's map fixes the polarity of every net it joins. A rebuilt
  base whose synthesis gave only the inverse of one of them stops the
  stage ("no net of the base netlist is ..."); the map would then need a
  spare inverter row. The `hclk` read path of `ahb_hrdata[3]` now runs
  through spares up to about 270 um apart, and is the worst `hclk` path by
  the flow's timer (+3.46 ns against +4.48 ns on release 1.3's top), well
  within the budget.

Resolved in 1.4: the memory test's power window, stale in release 1.3's
release run, is the corrected one (163 to 203 us of run `sizes`, which the
ERROR bench leaves where it was), and `make signoff` measures it on both
tops. The spare cells have been used once, in metal only.

## Release

Release 1.4 is commit b35e2a7 on main, and run 32 in `runs/` is its release
run. It hands over release 1.3's tile and the top of the ECO level
`qra_top_error_irq`. Release 1.3 stays commit c840440 (run 28); main still
builds its tile and top, the same files byte for byte (run 32), and its own
documents and `make signoff` come from its commit:

    git checkout c840440 && make signoff

Release 1.2 stays commit e03bfe6 (run 25), whose ECO level and patches in
`eco/interrupt/` exist only there (`git checkout e03bfe6 && make signoff`).
Release 1.1 stays commit e5e2664 (run 22) and release 1.0 commit 214f711
(run 20). All five are described in `doc/release_notes.rst`.

## Tools

The project needs the `signoff` command, which is its sign-off: a design is
signed off only when `signoff run signoff/NAME.toml` ends with SIGNOFF PASS.
Synthesis, layout, simulation and equivalence run on the tools listed in
[tools/README.rst](tools/README.rst), with the open tools (OpenROAD, KLayout,
Verilator) for pictures and the rest. The PDK is IHP SG13G2 in `$PDK_ROOT`.

## Test command

    make test

CI runs it through `.ci/run`. It runs the sign-off command's lock, design,
bench, coverage and mutants checks on the tile, the top and the ECO level
(on its patched copy of the sources), the tile's flow through stitching
(spare clusters included) with its log checks, the equivalence check of
that netlist against the RTL, the early sign-off of the three levels and
the floorplan check of the placed tile.

## Build commands

    make signoff        # tile, release 1.3's top and the ECO level to GDS, the sign-off command on each, the own checks and the memory test's power on both tops, the masks that changed
    make handoff        # GDS, LEF, netlist, Liberty, SPEF and SDC of the tile and the ECO level's top in build/handoff
    make eco-error-irq  # the ECO level: patched sources, their synthesis, the ECO stage on release 1.3's top, GDS
    make gds-layers     # release 1.3's top GDS against the ECO level's, layer by layer
    make port-arcs      # the integration notes' port-arc table, from the delivered top's hand-off views
    make pictures       # the layout pictures in runs/, spare clusters marked, and the region of the ECO
    make power-bist     # the sign-off's power and drop checks with a memory test as the workload
    make power-idle     # the sign-off's power check on 25 us of idle after an update, tile first, and its split
    make bist-faults    # the SRAM fault run of the memory BIST (one of the own checks)
    make wake-bench     # the clock stop's bench with its watch of the gated clock (one of the own checks)

`make signoff` takes `SIGNOFF_ARGS` for the sign-off command (for example
`SIGNOFF_ARGS="--record -j 4"`). The own checks, `make power-bist` and `make
power-idle` take `TOP_LEVEL=qra_top_error_irq` for the ECO level (`qra_top`
by default). A single level builds with `make final LEVEL=qra_tile` (or `qra_top`, or
`qra_top_error_irq` after `make eco-source`), and each layout stage has its
own target (`floorplan`, `scan`, `pdn`, `gpl`, `spare`, `stitch`, `place`,
`cts`, `grt`, `route`, `eco`, `final`). `scripts/compare_pins.py OLD.lef
NEW.lef` compares the pins of a rebuilt level with an earlier abstract. The
integration notes (`doc/integration.rst`) list the hand-off's files.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review, release notes |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level and tile testbenches |
| `model/` | bit-exact C model and the generator of `tests/cases/` |
| `constraints/` | SDC of each level, by mode |
| `flow/` | layout stages, the spare-cell pass and the settings of each level |
| `eco/error_irq/` | release 1.4's change in metal: RTL, bench and reset-check patches, the ECO stage with its spare map, its net finder, final stage and picture |
| `scripts/` | stage checks, own checks, floorplan check, pin comparison, pictures |
| `signoff/` | sign-off configurations, locked limits, pending items when there are any |
| `runs/` | table and records of the runs |
| `tools/` | the tool layer |

Results go to `build/`, which may be a link to a cache folder.
