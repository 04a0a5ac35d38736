# QR array

The QR array is the marginalization engine of the odometry chip: a
Givens-rotation QR engine that triangularizes a 48-column stacked matrix (up to
48 prior rows above up to 32 factor rows) in 16-bit fixed point and sends out
the new square-root prior. It is built on IHP SG13G2 at 133 MHz as six
identical hardened tiles (`qra_tile`, one folded row of the triangular array
each) and a top level (`qra_top`) with eight 256x32 SRAMs, the pass sequencer,
two streaming ports, an AHB-Lite slave on a 66 MHz fabric clock, a memory
BIST that runs March C- on all eight SRAMs in 42 us, and a completion
interrupt.

![top level after routing](runs/qra_top_final.png)

The routed top level of release 1.3 (run 28 in `runs/`): the SRAM field at
the west, the six tiles in one row, the three return-path regions along the
north strip, the memory BIST controller's region at the south edge under the
SRAM field, and the spare clusters, highlighted and numbered (drawn larger
in `runs/qra_top_spares.png`).

Release 1.3 is the next spin of the block. Both levels are rebuilt from
main with the completion interrupt of release 1.2 in the RTL, and with
clusters of spare cells in the tile and the top, so that later fixes can be
made in metal alone (specification, "Spare cells"). It changes no function,
port, pin position, outline or limit. Release 1.2 had made the interrupt as
a functional ECO on release 1.1's routed top; that ECO level has left main
and is built from release 1.2's commit (see "Release" below).

## Targets

Measured on the routed layouts at the slow corner (1.08 V, 125 C) with 5% OCV
for setup and at the fast corner (1.32 V, -40 C) for hold. The figures of
release 1.3 come from run 28, its release run: `make signoff` and `signoff
run --release` on a clean clone. Release 1.2's figures (run 25, its top
being the ECO level) stand beside them. Runs are listed in `runs/README.rst`.

| target | limit | tile | top | release 1.2 (tile; top) |
|---|---|---|---|---|
| compute clock | 7.5 ns, uncertainty 0.25/0.05 ns | setup met (worst flop path +0.424 ns), hold +0.109 ns | setup +0.201 ns, hold +0.152 ns | setup met (worst flop path +0.122 ns), hold +0.100 ns; setup +0.549 ns, hold +0.154 ns |
| fabric clock | 15 ns | n/a | setup +4.649 ns, hold +0.166 ns | met |
| port budgets | factor 3.0, prior 3.4, AHB and `irq` 6.8 ns | n/a | met, smallest margin +0.91 ns | met, smallest margin +0.73 ns |
| `update_cycles * tiles / 6` | 18,900 | n/a | 17,762 at six tiles | 17,762 at six tiles |
| memory test | none | n/a | 5,636 cycles (42.3 us), every fault where predicted | 5,636 cycles (42.3 us), every fault where predicted |
| L_PIVOT, L_ELEM | 21 cycles each | 20 and 20 (tile RTL unchanged) | n/a | 20 and 20 |
| utilization | tile about 60%, top about 52% | 60.1% | 52.7% | 59.1%; 52.5% |
| aspect | tile about 2:1 tall, top about 2.5:1 wide | 2.0 | 2.5 | 2.0; 2.5 |
| outline | tile 490.56 x 971.46 um, top 4,074.24 x 1,640.52 um | 476,559 um2 | 6,683,872 um2 | the same |
| pins | as in release 1.2's abstract | the same, 56 pins and 93 shapes | the same, 178 pins and 379 shapes | n/a |
| cells | tile 24,000, top 13,000 | 11,490 | 7,038 | 11,490; 7,047 |
| spare clusters | every cell within 150 um (tile) or 250 um (top) of one | 17 clusters, 144.3 um | 50 clusters, 230.8 um | none |
| channels between tiles | 15 um at most | n/a | 10.08 um | 10.08 um |
| clock insertion | 4.6 ns | n/a | 3.149 ns (`clk`), 0.486 ns (`hclk`) | 3.159 ns (`clk`), 0.497 ns (`hclk`) |
| clock skew | 0.7 ns | 0.245 ns | 0.232 ns (`clk`), 0.010 ns (`hclk`) | 0.180 ns; 0.199 ns (`clk`), 0.017 ns (`hclk`) |
| tile latency | 1.0 to 1.6 ns (planned 1.1 to 1.5) | 1.251 to 1.449 ns | 1.245 to 1.460 ns in place | 1.172 to 1.339 ns; 1.167 to 1.349 ns in place |
| static IR drop | 3% per rail (tile 2%, top 1%) | 1.41 mV (0.117%) | 0.134%; 0.139% during a memory test (run 29) | 0.123%; 0.122%, 0.116% during a memory test (release 1.1's top) |
| power (typical) | none | 17.2 mW | 126.4 mW; 152.8 mW during a memory test (run 29) | 17.0 mW; 123.2 mW, 149.4 mW during a memory test (release 1.1's top) |
| routing layers | tile Metal1-4, top Metal1-5, no TopMetal2 | met | met, 0 TopMetal2 shapes | met; met, 0 TopMetal2 shapes |
| tile models against flat timing | 100 ps | n/a | 28 ps | 20 ps |
| mutants (own bench) | 26 of 30, control 14 of 20 | 30 of 30, 20 of 20 | 28 of 30, 19 of 20 | 30 of 30, 20 of 20; 28 of 30, 19 of 20 |
| coverage (lines, branches) | 90% each | 100%, 100% | 99.3%, 98.0% | 100%, 100%; 99.3%, 98.0% |

The raw cycle count is given because it grows a little less than in proportion
to 6 / `NUM_TILES`, so the normalized goal is easier below six tiles.

## Status

Release 1.3 is judged by its release run, run 28: one `make signoff` with
`--record` from a clean clone of bfecaac with an empty
build folder, which rebuilds the tile and the top, and `signoff run
--release` on both levels on what it built. The release commit adds only
documents and run records to the commit built.

- `qra_tile`: SIGNOFF PASS (29 checks with `--record`, 30 with `--release`)
- `qra_top`: SIGNOFF PASS (31 checks with `--record`, DRC with the kit's extra rules; 32 with `--release`)
- The project's own checks (flat timing, model check, clock check,
  utilization, scan shift, four-state reset check, TopMetal2 spacing, the
  SRAM fault run of the memory BIST, and the floorplan check of the routed
  tile and top) and the memory test's power and drop: every one passed
  (the memory test's window was stale, see the open items).

Nothing is pending: there is no `signoff/pending`. The
figures are recorded in `runs/signoff.csv`.

**RTL freeze.** The RTL was frozen at release 1.0. Release 1.1 changed it to
add the memory BIST. Release 1.2 changed it only through the ECO's patch,
and release 1.3 applies that patch to `rtl/`, with the interrupt ECO as its
reason, and changes nothing else (run 26 shows the sources equal to release
1.2's patched copies). A later RTL change needs a reason from a report, a
review or a failing test.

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
  planted fault.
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
  so no legal stimulus shows it.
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
- Spare cells: no change in metal has been made with them yet, so how an
  ECO uses them (specification, "Spare cells") is planned, not tried.
  Release 1.4 will be the first. The top holds 50 clusters, about twice the
  plan's estimate, because the pass covers the free rows as well as the
  placed cells (run 27); covering only where later cells can appear was
  not tried. A cell put later into a 10 um tile channel far from the strips
  could fall out of reach, since the pass cannot cover the channels; none
  is there now. The floorplan check does not check that spare gate
  outputs stay open or that every tie cell of a cluster drives something.

- The release run measured the memory test's power and drop in a window
  left from release 1.1's bench (154 to 195 us of run `sizes`), which since
  the interrupt's bench changes begins 8 us before the test and misses its
  last 9 us (143.7 mW, SRAMs 19.7 mW, 0.138%). The window was corrected on
  main after the release (163 to 203 us), and the same layout then read
  152.8 mW, SRAMs 28.2 mW and 0.139% (run 29). Release 1.3's own `make
  power-bist` still uses the old window.

Resolved in 1.3: chain 4's start at the first stage of the `mbist_start`
synchronizer (the stitch now keeps every synchronizer wrapper whole and
starts no chain at one). The power and drop of a memory test are measured
again, on the top that `make signoff` builds, in the corrected window
above. The items of release 1.2's ECO went with it.

## Release

Release 1.3 is commit c840440 on main, and run 28 in
`runs/` is its release run. It hands over the tile and the top of its own
build. Release 1.2 stays commit e03bfe6 (run 25). Its ECO level, the
patches in `eco/interrupt/` and their make targets exist only there, so it
is rebuilt from that commit:

    git checkout e03bfe6 && make signoff

Release 1.1 stays commit e5e2664 (run 22) and release 1.0 commit 214f711
(run 20). All four are described in `doc/release_notes.rst`.

## Tools

The project needs the `signoff` command, which is its sign-off: a design is
signed off only when `signoff run signoff/NAME.toml` ends with SIGNOFF PASS.
Synthesis, layout, simulation and equivalence run on the tools listed in
[tools/README.rst](tools/README.rst), with the open tools (OpenROAD, KLayout,
Verilator) for pictures and the rest. The PDK is IHP SG13G2 in `$PDK_ROOT`.

## Test command

    make test

CI runs it through `.ci/run`. It runs the sign-off command's lock, design,
bench, coverage and mutants checks on the tile and the top, the tile's flow
through stitching (spare clusters included) with its log checks, the
equivalence check of that netlist against the RTL, the early sign-off of
both levels and the floorplan check of the placed tile.

## Build commands

    make signoff        # tile and top to GDS, the sign-off command on each, the own checks, the memory test's power
    make handoff        # GDS, LEF, netlist, Liberty, SPEF and SDC of the tile and the top in build/handoff
    make port-arcs      # the integration notes' port-arc table, from the top's hand-off views
    make pictures       # the layout pictures in runs/, spare clusters marked
    make power-bist     # the sign-off's power and drop checks with a memory test as the workload
    make bist-faults    # the SRAM fault run of the memory BIST (one of the own checks)

`make signoff` takes `SIGNOFF_ARGS` for the sign-off command (for example
`SIGNOFF_ARGS="--record -j 4"`). A single level builds with
`make final LEVEL=qra_tile` (or `qra_top`), and each layout stage has its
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
| `scripts/` | stage checks, own checks, floorplan check, pin comparison, pictures |
| `signoff/` | sign-off configurations, locked limits, pending items when there are any |
| `runs/` | table and records of the runs |
| `tools/` | the tool layer |

Results go to `build/`, which may be a link to a cache folder.
