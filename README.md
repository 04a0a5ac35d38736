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

The routed top level of release 1.2 (run 25 in `runs/`): the SRAM field at
the west, the six tiles in one row, the three return-path regions along the
north strip, and the memory BIST controller's region at the south edge
under the SRAM field. The interrupt's 115 cells stand beside the AHB slave
at the south edge (`runs/qra_top_interrupt_region.png`).

Release 1.2 adds the interrupt as a functional ECO on release 1.1's routed
top. Release 1.1's RTL, benches, constraints and layout scripts stay on main
unchanged, so that `make` rebuilds its database; the change lives in
`eco/interrupt/`: the RTL and bench patches, which `make eco-interrupt`
applies to a copy under the build folder and synthesizes, the constraint
lines for `irq`, and the database scripts that copy the new logic into the
rebuilt top. The result is a third level, `qra_top_interrupt`, signed off
with the top's limits by `signoff/qra_top_interrupt.toml`, whose frozen
table holds it to release 1.1's placement, pins, outline and clock tree
(specification, "Release 1.2 as a functional ECO").

## Targets

Measured on the routed layouts at the slow corner (1.08 V, 125 C) with 5% OCV
for setup and at the fast corner (1.32 V, -40 C) for hold. The top's figures
are those of the ECO level, the top of release 1.2. Every figure comes from
run 25, the release run of 1.2: `make signoff` and `signoff run --release`
on a clean clone of commit df338d4, unless the run column names another. The
tile is byte for byte that of releases 1.0 and 1.1. Runs are listed in
`runs/README.rst`.

| target | limit | tile | top | run |
|---|---|---|---|---|
| compute clock | 7.5 ns, uncertainty 0.25/0.05 ns | setup met (worst flop path +0.122 ns in the flow's final report), hold +0.100 ns | setup +0.549 ns, hold +0.154 ns | 25 |
| fabric clock | 15 ns | n/a | met | 25 |
| port budgets | factor 3.0, prior 3.4, AHB and `irq` 6.8 ns | n/a | met (sign-off sdc, slack and clocks); smallest margin +0.73 ns (`make port-arcs`) | 25 |
| `update_cycles * tiles / 6` | 18,900 | n/a | 17,762 at six tiles, the bench waiting on `irq` | 25 (bench `workload`) |
| memory test | none | n/a | 5,636 cycles (42.3 us); every fault of the specification's table found where predicted | 25 (bench `sizes`, `make bist-faults`) |
| L_PIVOT, L_ELEM | 21 cycles each | 20 and 20 | n/a | 25 (tile bench) |
| utilization | tile about 60%, top about 52% | 59.1% | 52.5% | 25 |
| aspect | tile about 2:1 tall, top about 2.5:1 wide | 2.0 | 2.5 | 25 |
| outline | tile 490.56 x 971.46 um, top 4,074.24 x 1,640.52 um | 476,559 um2 | 6,683,872 um2 | 25 |
| cells | tile 24,000, top 13,000 | 11,490 | 7,047 (top's own) | 25 |
| ECO | cells moved 0, removed exactly 15, added 200 at most | n/a | 0, 15, 115 | 25 |
| channels between tiles | 15 um at most | n/a | 10.08 um | 25 |
| clock insertion | 4.6 ns | n/a | 3.159 ns (`clk`), 0.497 ns (`hclk`) | 25 |
| clock skew | 0.7 ns | 0.180 ns | 0.199 ns (`clk`), 0.017 ns (`hclk`) | 25 |
| tile latency | 1.0 to 1.6 ns (planned 1.1 to 1.5) | 1.172 to 1.339 ns | 1.167 to 1.349 ns in place | 25 |
| static IR drop | 3% per rail (tile 2%, top 1%) | 0.123% | 0.122% (VDD); 0.116% during a memory test (own run on release 1.1's top) | 25, 22 |
| power (typical) | none | 17.0 mW | 123.2 mW on the workload; 149.4 mW during a memory test (own run on release 1.1's top, tiles at their workload power) | 25, 22 |
| routing layers | tile Metal1-4, top Metal1-5, no TopMetal2 | met | met, 0 TopMetal2 shapes | 25 |
| tile models against flat timing | 100 ps | n/a | 20 ps | 25 |
| mutants (own bench) | 26 of 30, control 14 of 20 | 30 of 30, 20 of 20 | 28 of 30, 19 of 20 | 25 |
| coverage (lines, branches) | 90% each | 100%, 100% | 99.3%, 98.0% | 25 |

The raw cycle count is given because it grows a little less than in proportion
to 6 / `NUM_TILES`, so the normalized goal is easier below six tiles.

## Status

**Signed off.** Release 1.2 passed its release run (run 25): one `make
signoff` with `--record` from a clean clone of commit df338d4 with an empty
build folder, which rebuilt the tile, release 1.1's top and the ECO level,
and `signoff run --release` on each level on what it built. The release
commit differs from df338d4 only in documents and run records.

- `qra_tile`: SIGNOFF PASS (29 checks with `--record`, 30 with `--release`),
  byte for byte the tile of releases 1.0 and 1.1.
- `qra_top`, release 1.1's top: SIGNOFF PASS (31 checks with `--record`, DRC with the kit's extra rules
  included, 32 with `--release`), byte for byte as
  released (GDS, DEF and netlist).
- `qra_top_interrupt`, the top of release 1.2: SIGNOFF PASS (32 checks with `--record`,
  DRC with the kit's extra rules included, 33 with `--release`), DRC, LVS,
  equivalence with the patched RTL and the frozen table included.
- The project's own checks passed on both tops: flat timing, model check,
  clock check, utilization, scan shift, four-state reset check, TopMetal2
  spacing, the SRAM fault run of the memory BIST, and the floorplan check
  of the routed top.

Nothing is pending, and there is no `signoff/pending`. The figures are
recorded in `runs/signoff.csv`.

**RTL freeze.** The RTL was frozen at release 1.0. Release 1.1 changed it to
add the memory BIST, and release 1.2 changes it only through the ECO's
patch (`eco/interrupt/rtl.patch`), which leaves `rtl/` as released. A later
RTL change needs a reason from a report, a review or a failing test.

## Open items

- No metal or active fill: the densities are below the kit's minimums and the
  chip adds fill (integration notes, "Fill"). A fill at the kit's rules costs
  up to 0.21 ns of setup slack at the top (run 16, on release 1.0's layout,
  an estimate, since the extraction takes fill as grounded; not measured
  again since).
- The memory BIST does not find retention faults (it has no pause),
  neighbourhood pattern-sensitive, linked or read-disturb faults, and does
  not reach the SRAMs' functional inputs or the port select inside the
  macro (specification, "Memory BIST").
- Mutants: at the top `u_feeder.due` and `g_tile[5].sum_valid` never reset
  survive as in release 1.0 (no output can differ within the
  specification, run 12), and in control the BIST's result registers never
  loading (`qra_mbist.sv` line 443), which only the SRAM fault run (`make
  bist-faults`) reaches; the run catches it and is seen to fail on it as a
  planted fault. The bars are met at the ECO level (28 of 30, 19 of 20),
  whose draw holds one mutant of the interrupt's logic, caught.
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
  routed ones, and not in test mode. From release 1.2's bench patch: `irq` is
  not checked in test mode, where it carries no meaning; RESET and BIST are
  never set in the same cycle, and no reset is swept across the BIST finish
  crossing; RESET was always seen at the third `hclk` edge after `rst_n`
  fell, never at the fourth that the interface allows; in draws other than
  the sign-off's (seeds 2 and 3, run for review only) `compute_reset_seen`
  never reset survives, since `hclk` runs through the minimum `hresetn` and
  reloads the flop with its reset value, so no legal stimulus shows it.
- Layout: global routing of release 1.1's top ends 7 tracks over at its
  global-route stage on gcell edges with free tracks (release 1.0: 0), and
  is tightest, at 112%, at the mouth of a west channel at the gap between
  the SRAM columns (run 21); the ECO level routed from scratch ends 6 over
  (run 24). Detailed routing is clean. The write packer moved from above the
  SRAM field into the strip east of it; a placement region for it was not
  tried.
- The ECO's router rewired short pieces of 60 unchanged nets near the new
  cells to make way, with the same pins (run 24). The plan asked that only
  new and changed nets be touched; marking the others as not to be touched
  made no difference, and holding them as special wiring was not tried.
- Scan: chain 4 of release 1.1's top runs from the first stage of the
  `mbist_start` synchronizer (`u_mbist.u_pin_sync.first_stage`) into an
  unrelated flop; the floorplan check looks only at synchronizers fed from
  another clock domain, so it passes. The ECO's own synchronizer is stitched
  whole.
- The power and drop during a memory test (`make power-bist`) and the fill
  cost were measured on earlier layouts and not again on the ECO level.
- The ECO stage of the base flow was shown to repair setup (run 15); in a
  trial with a tighter hold uncertainty its hold repair left 17 tile output
  ports 0.020 ns short. The tile did not change in 1.1 or 1.2, and the trial
  was not repeated.

Resolved in 1.2: the two unloaded tie cells (swept by the ECO), the
port-arc table of the integration notes (now generated from the released
top's views), and the floorplan check on the routed top (it finishes in
about 20 s and runs on both tops).

## Release

Release 1.2 is commit e03bfe6 on main, and run 25 in `runs/` is its
release run. It hands over release 1.1's tile and the ECO level's top.
Release 1.1 stays commit e5e2664 (run 22) and release 1.0 commit 214f711
(run 20). All three are described in `doc/release_notes.rst`.

## Tools

The project needs the `signoff` command, which is its sign-off: a design is
signed off only when `signoff run signoff/NAME.toml` ends with SIGNOFF PASS.
Synthesis, layout, simulation and equivalence run on the tools listed in
[tools/README.rst](tools/README.rst), with the open tools (OpenROAD, KLayout,
Verilator) for pictures and the rest. The PDK is IHP SG13G2 in `$PDK_ROOT`.

## Test command

    make test

CI runs it through `.ci/run`. It runs the sign-off command's lock, design,
bench, coverage and mutants checks on the tile, release 1.1's top and the
ECO level, the tile's flow through stitching with its log checks, the
equivalence check of that netlist against the RTL, the early sign-off of the
three levels and the floorplan check of the placed tile.

## Build commands

    make signoff        # tile, release 1.1's top and the ECO level to GDS, the sign-off command on each, the own checks
    make handoff        # GDS, LEF, netlist, Liberty, SPEF and SDC of the tile and the ECO level's top in build/handoff
    make eco-interrupt  # the ECO level alone: patched copy, its synthesis, the database scripts, GDS
    make eco-figures    # setup, hold, hclk tree and global routing of release 1.1's top and the ECO level
    make own-checks-eco # every own check on the ECO level
    make port-arcs      # the integration notes' port-arc table, from the ECO level's views
    make pictures       # the layout pictures in runs/
    make power-bist     # the sign-off's power and drop checks with a memory test as the workload
    make bist-faults    # the SRAM fault run of the memory BIST (one of the own checks)

`make signoff` takes `SIGNOFF_ARGS` for the sign-off command (for example
`SIGNOFF_ARGS="--record -j 4"`). A single level builds with
`make final LEVEL=qra_tile` (or `qra_top`, or `qra_top_interrupt`), and each
layout stage of the tile and the base top has its own target (`floorplan`,
`place`, `cts`, `route`, `eco`, `final`). The own checks take the top level
from `TOP_LEVEL` (`qra_top` by default). The integration notes
(`doc/integration.rst`) list the hand-off's files.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level and tile testbenches |
| `model/` | bit-exact C model and the generator of `tests/cases/` |
| `constraints/` | SDC of each level, by mode |
| `flow/` | layout stages and the settings of each level |
| `eco/interrupt/` | release 1.2's ECO: RTL and bench patches, SDC lines, database scripts |
| `scripts/` | stage checks, own checks, floorplan check, pictures |
| `signoff/` | sign-off configurations, locked limits, open items |
| `runs/` | table and records of the runs |
| `tools/` | the tool layer |

Results go to `build/`, which may be a link to a cache folder.
