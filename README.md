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

The routed top level of release 1.5.1 (run 37 in `runs/`): the SRAM field at
the west, the six tiles in one row, the three return-path regions and the
wake set's region at the middle of the north strip, the memory BIST
controller's region at the south edge under the SRAM field, and the spare
clusters, highlighted and numbered.

Release 1.5.1 mends the reset crossings of release 1.5. Either reset could
clear the two flops of an edge detector some picoseconds apart, and an edge
of the other clock inside that skew took the pulse, so `rst_n` alone could
set DONE, UPDATE and `CYCLES` or BIST, and `hresetn` alone could start an
update or a memory test that nobody wrote. Now no asynchronous reset clears
a flop whose output goes to a flop that it does not clear, and each domain
sees the other's reset through one register (specification, "Resets at the
crossings"). Nothing else changes at the ports, and the tile is release
1.3's, rebuilt byte for byte.

Release 1.5 stopped the compute clock between updates: a clock gate in the
middle of the north strip, the run gate, feeds every `clk` sink but a wake
set of 19 flops, which sees each request and opens the gate in time for it
to be accepted at the same edge as before. Idle power is 1.1 mW against
30.5 mW with the clock running (specification, "Clock stop between
updates").

## Targets

Measured on the routed layouts at the slow corner (1.08 V, 125 C) with 5% OCV
for setup and at the fast corner (1.32 V, -40 C) for hold, power at the
typical corner. The figures of release 1.5.1 come from run 37, its release
run: `make signoff` and `signoff run --release` on a clean clone. Its tile
is release 1.3's, rebuilt byte for byte. Release 1.5's figures (run 35)
stand beside them. Runs are listed in `runs/README.rst`.

| target | limit | tile | top | release 1.5 (tile; top) |
|---|---|---|---|---|
| compute clock | 7.5 ns, uncertainty 0.25/0.05 ns | setup met (worst flop path +0.424 ns, release 1.5's tile byte for byte), hold +0.109 ns | setup +0.522 ns, hold +0.157 ns | the same; setup +0.455 ns, hold +0.158 ns |
| fabric clock | 15 ns | n/a | met in sign-off | n/a; met |
| port budgets | factor 3.0, prior 3.4, AHB and `irq` 6.8 ns | n/a | met, smallest margin +0.69 ns (`prior_ready`) | n/a; met, smallest margin +0.98 ns |
| `update_cycles * tiles / 6` | 18,900 | n/a | 17,762 at six tiles | 17,762 at six tiles |
| every request accepted at release 1.4's edge | exactly | n/a | the locked bench's twelve runs pass unchanged, and the clock stop's bench matches each start from a stopped clock to a free one | the same |
| a reset of one domain alone does what the specification says | exactly | n/a | `make reset-cross`: ten runs, each reset swept through the other clock's edges with either flop of each synchronizer pair reset 60 ps late, pass | the same bench fails every run at -50 to -10 ps |
| idle power, 25 us after an update (typical) | 3.0 mW | 0.003 mW (leakage, clock stopped) | 1.127 mW | the same; 1.015 mW |
| workload power (typical) | 127.7 mW | 17.2 mW | 126.5 mW; 153.0 mW during a memory test | 17.2 mW; 126.0 mW, 152.4 mW |
| fill tolerance (`make fill-cost`) | no setup endpoint below zero | met, 0.000 ns (latches borrowing), flops +0.017 ns | met, +0.120 ns | the same; +0.074 ns |
| memory test | none | n/a | 5,636 cycles (42.3 us), every fault where predicted | the same |
| L_PIVOT, L_ELEM | 21 cycles each | 20 and 20 (tile RTL unchanged) | n/a | 20 and 20 |
| utilization | tile about 60%, top about 52% | 60.1% | 52.8% | 60.1%; 52.7% |
| aspect | tile about 2:1 tall, top about 2.5:1 wide | 2.0 | 2.5 | 2.0; 2.5 |
| outline | tile 490.56 x 971.46 um, top 4,074.24 x 1,640.52 um | 476,559 um2 | 6,683,872 um2 | the same |
| pins | as in release 1.2's abstract | the same | the same | the same |
| cells (synthesized, buffers and ties aside) | tile 24,000, top 13,000 | 11,490 | 7,175 | 11,490; 7,118 |
| spare cells | every cell within 150 um (tile) or 250 um (top) of a cluster | 17 clusters, 144.3 um | 50 clusters, 243.2 um, none used, every `clk` spare flop behind the run gate | 17, 144.3 um; 52, 240.8 um |
| channels between tiles | 15 um at most | n/a | 10.08 um | 10.08 um |
| clock insertion | 4.6 ns | n/a | 3.901 ns (`clk`), 0.570 ns (`hclk`) | 3.830 ns, 0.515 ns |
| clock skew | 0.7 ns | 0.245 ns | 0.240 ns (`clk`), 0.016 ns (`hclk`) | 0.245 ns; 0.230 ns, 0.009 ns |
| tile latency | 1.0 to 1.6 ns (planned 1.1 to 1.5) | 1.251 to 1.449 ns | 1.251 to 1.449 ns in place | 1.251 to 1.449 ns; 1.245 to 1.460 ns |
| static IR drop | 3% per rail (tile 2%, top 1%) | 1.41 mV (0.117%) | 0.191%; 0.192% during a memory test | 0.117%; 0.169%, 0.171% |
| routing layers | tile Metal1-4, top Metal1-5, no TopMetal2 | met | met, 0 TopMetal2 shapes | met; met |
| tile models against flat timing | 100 ps | n/a | 29 ps | 27 ps |
| mutants (own bench) | 26 of 30, control 14 of 20 | 30 of 30, 20 of 20 | 27 of 30 at a release (28 with the extra benches), 20 of 20 | 30 of 30, 20 of 20; 27 of 30, 19 of 20 |
| coverage (lines, branches) | 90% each | 100%, 100% | 99.3%, 97.8% | 100%, 100%; 99.3%, 98.0% |

The raw cycle count is given because it grows a little less than in proportion
to 6 / `NUM_TILES`, so the normalized goal is easier below six tiles. Power
counts each tile at its own power check's figure (the tile's workload run,
or its leakage while its clock is stopped), and the SRAMs' Liberty charges
nothing for a clock edge without an access, so power figures are
estimates. The fill figures take fill as grounded metal, also an estimate
(run 16).

## Status

Release 1.5.1 is judged by its release run, run 37: one `make signoff`
with `--record` from a clean clone of 52a1076 with an empty build folder,
which rebuilds the tile and the top, runs the sign-off command on both,
then the own checks, `make power-bist`, `make power-idle` and `make
fill-cost`, followed by `signoff run --release` on both levels and `make
handoff`. The release commit adds only documents and run records to the
commit built.

- `qra_tile`: SIGNOFF PASS (29 checks with `--record`, 30 with `--release`)
- `qra_top`: SIGNOFF PASS (31 checks with `--record`, DRC with the kit's extra rules; 32 with `--release`)
- The project's own checks (flat timing, model check, clock check,
  utilization, scan shift, four-state reset check, TopMetal2 spacing, the
  SRAM fault run, the clock stop's bench with its watch of `clk_run`, the
  reset crossing bench, and the floorplan check of the routed tile and
  top), the memory test's power and drop, the idle power and the fill
  tolerance: every one passed.

Two earlier release runs, from b516446, were stopped. In the first, a
hand-off started in the same clone at 2 threads re-ran the layout stages
below the final one while the top was judged (every file came out the
same); its `--release` run of the top failed only the planted fault whose
patch the mend had outdated, rebuilt in 24fbd35. The second would have
failed the same fault (run 37 gives the details).

Nothing is pending: there is no `signoff/pending` and `tb/pending` is the
locked file. The figures of both levels are recorded in `runs/signoff.csv`.

**Bench lock.** Release 1.4's benches, with its two bench patches applied,
are locked: `tb/` holds them byte for byte, and the clock stop's and the
reset crossings' cases are new files beside them (`tb/qra_wake_tb.sv`,
`tb/qra_idle_tb.sv`, `tb/qra_reset_cross_tb.sv`,
`tb/qra_reset_edges_tb.sv`). An older release rebuilt at its own commit
fails the lock's file item of the sign-off command, since its bench
predates the lock.

**RTL freeze.** The RTL was frozen at release 1.0. Release 1.1 added the
memory BIST, release 1.3 took in release 1.2's ECO patch, release 1.5 took
in release 1.4's ECO patch and added the clock stop, and release 1.5.1
mends the reset crossings, whose fault a bench with a late reset on one
flop of each synchronizer pair showed (run 36). A later RTL change needs a
reason from a report, a review or a failing test.

## Open items

- Mutants: at a release the sign-off counts only the design's own bench,
  and three of its draw survive. The tail count's bit 0 stuck at 1 in
  `qra_wake` holds the gate open for good and shows at no port; `make
  wake-bench`, which watches `clk_run`, kills it (every run fails), and
  runs in CI and in `make signoff`, but the sign-off's mutants cannot run
  that bench, because they build the benches on a flattened netlist where
  `clk_run` has no name. `u_feeder.due` never reset survives since release
  1.0. The `hclk` reset synchronizer's bypass held on survives the locked
  bench, which accepts any release of RESET within three edges; the reset
  edge bench kills it, which counts outside a release (28 of 30).
- The reset crossing bench runs on the RTL and models a late reset by
  force, one flop of each pair and 60 ps at a time; it is no timing
  analysis and cannot run on a netlist. That `compute_held` and
  `start_held` are set before any change that a reset makes in the other
  domain rests on two timed bounds (`rst_n` 7.5 ns, `hresetn` 5.0 ns on
  chip; +1.33 ns and +2.98 ns of slack) and on the reset synchronizers'
  clear arcs, which no timing check follows.
- With `clk` stopped when `rst_n` rises, the slave sees the reset end on
  `hclk` and accepts a START while the compute domain is still held in
  reset; the update runs when `clk` restarts. The specification tells
  software to start `clk` first. No bench covers it.
- `rst_n` within two `hclk` edges of `hresetn`'s release sets no RESET, as
  in earlier releases; the interface now states it, and no bench covers it.
- A START whose data phase ends as `hresetn` falls can leave the sizes copy
  half cleared; such a START cannot run, because `start_held` masks its
  toggle, which the specification argues and no bench covers.
- The four-state reset check does not see the run gate. With the resets of
  the tail count removed the gate stays unknown after reset and the check
  still passes, because idle flops keep their values through unknown clock
  pulses and the check watches only outputs. The clock stop's bench checks
  that each reset leaves the gate closed, on the RTL only.
- The clock stop's bench runs on the RTL; the sign-off's gate-level
  simulation runs only the locked bench and the extra benches at the
  ports. In RTL simulation a synchronizer never misses an edge, so only
  the third-edge acceptance of a register start was exercised, at one
  `hclk` phase.
- The clock's insertion is 3.901 ns (limit 4.6 ns), 0.8 ns more
  than release 1.4's, because the feed passes over the tile row's middle on
  its way to the gate in the middle of the strip and the trunk comes back
  east from it (integration notes, "Clocks").
- No metal or active fill: the chip adds it. `make fill-cost` measures it as
  grounded metal, an estimate: the top's worst setup endpoint reads +0.120 ns with
  fill.
- The memory BIST does not find retention faults (it has no pause),
  neighbourhood pattern-sensitive, linked or read-disturb faults, and does
  not reach the SRAMs' functional inputs or the port select inside the
  macro (specification, "Memory BIST").
- Bench weaknesses carried from earlier releases: every fault of the
  specification's fault table is first found in the solid pass or the mask
  element, so no fault shows what the checkerboard pass adds; the `hresetn`
  sweep across the refusal crossing can only read 0; the update after the
  passing memory test is N = 48; the top's flush cannot tell an open
  `scan_out[5:4]` from the RTL's tied-low output when both are stuck at 0;
  a west lockup latch that is open in both phases passes the zero-delay
  flush; prior data is not checked in test mode; the reset check
  simulates the synthesized netlists, not the routed ones; `irq` is not
  checked in test mode; RESET and BIST are never set in the same cycle;
  RESET was always seen at the third `hclk` edge after `rst_n` fell.
  For a test from the pin, `BIST_STATUS` shows BUSY one cycle before DONE
  clears; the interface says so, and no bench checks that cycle.
- The top's sinks are balanced against the tile flops' mean latency as a
  setting (1.35 ns for this tile). A tile whose tree changes needs the
  setting changed with it.
- Spare cells: the top holds 50 clusters, about twice the plan's estimate,
  because the pass covers the free rows as well as the placed cells. A
  cell put later into a 10 um tile channel far from the strips could fall
  out of reach. The floorplan check does not check that free spare gate
  outputs stay open or that every tie cell drives something. A change in
  metal cannot add a flop to the wake set, by design.
- The write packer stands in the strip east of the SRAM field; a placement
  region for it was not tried.

## Release

Release 1.5.1 is commit aea31bf on main, and run 37 in `runs/` is its
release run. It hands over release 1.3's tile and release 1.5.1's top.
Release 1.5 stays commit 4e14471 (run 35), and release 1.4 commit b35e2a7
(run 32). Release 1.4's change in metal, its patches, scripts and
configuration, stands in `eco/error_irq/`, outside the build and CI, and
runs at b35e2a7. Each release builds from its commit, for example:

    git checkout 4e14471 && make signoff

Release 1.3 stays commit c840440 (run 28), release 1.2 commit e03bfe6 (run
25), release 1.1 commit e5e2664 (run 22) and release 1.0 commit 214f711
(run 20). Each rebuilt at its commit fails the sign-off's lock item, whose
file check finds its bench older than the locked one (`signoff lock` at
b35e2a7: "2 of 9 locked files are missing or changed: tb/qra_reset_tb.sv,
tb/qra_top_tb.sv"); the rest of each was judged by its own release run and
has not been run again. All seven are described in `doc/release_notes.rst`.

## Tools

The project needs the `signoff` command, which is its sign-off: a design is
signed off only when `signoff run signoff/NAME.toml` ends with SIGNOFF PASS.
Synthesis, layout, simulation and equivalence run on the tools listed in
[tools/README.rst](tools/README.rst), with the open tools (OpenROAD, KLayout,
Verilator) for pictures and the rest. The PDK is IHP SG13G2 in `$PDK_ROOT`.

## Test command

    make test

CI runs it through `.ci/run`. It runs the sign-off command's lock, design,
bench, coverage and mutants checks on the tile and the top (the top with
the clock stop's bench and the reset edge bench as extra benches at the
ports), the clock stop's bench with its watch of `clk_run` (`make
wake-bench`), the reset crossing bench (`make reset-cross`), the tile's flow
through stitching (spare clusters included) with its log checks, the
equivalence check of that netlist against the RTL, the early sign-off of
both levels and the floorplan check of the placed tile.

## Build commands

    make signoff        # tile and top to GDS, the sign-off command on each, the own checks, the memory test's and the idle power, the fill tolerance
    make handoff        # GDS, LEF, netlist, Liberty, SPEF and SDC of the tile and the top in build/handoff
    make port-arcs      # the integration notes' port-arc table, from the hand-off views
    make pictures       # the layout pictures in runs/, spare clusters marked
    make power-bist     # the sign-off's power and drop checks with a memory test as the workload
    make power-idle     # the sign-off's power check on 25 us of idle after an update, tile first, and its split
    make fill-cost      # each level timed with and without fill; fails on a setup endpoint below zero with fill
    make wake-bench     # the clock stop's bench with its watch of clk_run (one of the own checks)
    make reset-cross    # each reset alone through the other clock's edges, one flop of each pair reset late (one of the own checks)
    make bist-faults    # the SRAM fault run of the memory BIST (one of the own checks)

`make signoff` takes `SIGNOFF_ARGS` for the sign-off command (for example
`SIGNOFF_ARGS="--record -j 4"`). A single level builds with `make final
LEVEL=qra_tile` (or `qra_top`), and each layout stage has its own target
(`floorplan`, `scan`, `pdn`, `gpl`, `spare`, `stitch`, `place`, `cts`,
`grt`, `route`, `eco`, `final`). `scripts/compare_pins.py OLD.lef NEW.lef`
compares the pins of a rebuilt level with an earlier abstract. The
integration notes (`doc/integration.rst`) list the hand-off's files.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review, release notes |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level and tile testbenches (release 1.4's locked), the clock stop's, the idle window's and the reset crossings' benches |
| `model/` | bit-exact C model and the generator of `tests/cases/` |
| `constraints/` | SDC of each level, by mode |
| `flow/` | layout stages, the spare-cell pass and the settings of each level |
| `scripts/` | stage checks, own checks, floorplan check, pin comparison, pictures |
| `signoff/` | sign-off configurations, locked limits, pending items when there are any |
| `eco/` | release 1.4's change in metal, kept as it ran at b35e2a7 |
| `runs/` | table and records of the runs |
| `tools/` | the tool layer |

Results go to `build/`, which may be a link to a cache folder.
