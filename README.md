# QR array

The QR array is the marginalization engine of the odometry chip: a
Givens-rotation QR engine that triangularizes a 48-column stacked matrix (up to
48 prior rows above up to 32 factor rows) in 16-bit fixed point and sends out
the new square-root prior. It is built on IHP SG13G2 at 133 MHz as six
identical hardened tiles (`qra_tile`, one folded row of the triangular array
each) and a top level (`qra_top`) with eight 256x32 SRAMs, the pass sequencer,
two streaming ports and an AHB-Lite slave on a 66 MHz fabric clock.

![top level after routing](runs/qra_top_final.png)

The routed top level (run 19 in `runs/`): the SRAM field at the west, the six
tiles in one row, and the three return-path regions along the north strip.

## Targets

Measured on the routed layouts at the slow corner (1.08 V, 125 C) with 5% OCV
for setup and at the fast corner (1.32 V, -40 C) for hold. The tile's figures
come from run 11 (commit de76bb7, whose tile layout every later run rebuilt
byte for byte), the top's from run 19 (commit ad1db25). Runs are listed in
`runs/README.rst`.

| target | limit | tile | top | run |
|---|---|---|---|---|
| compute clock | 7.5 ns, uncertainty 0.25/0.05 ns | setup met (worst flop path +0.122 ns), hold +0.100 ns | setup +0.454 ns, hold +0.154 ns | 11, 19 |
| fabric clock | 15 ns | n/a | met | 19 |
| port budgets | factor 3.0, prior 3.4, AHB 6.8 ns | n/a | met (sign-off sdc, slack and clocks) | 19 |
| `update_cycles * tiles / 6` | 18,900 | n/a | 17,762 at six tiles | 12 (bench `workload`) |
| L_PIVOT, L_ELEM | 21 cycles each | 20 and 20 | n/a | tile bench |
| utilization | tile about 60%, top about 52% | 59.1% | 52.1% | 19 |
| aspect | tile about 2:1 tall, top about 2.5:1 wide | 2.0 | 2.5 | 19 |
| outline | tile 490.56 x 971.46 um, top 4,074.24 x 1,640.52 um | 476,559 um2 | 6,683,872 um2 | 11, 19 |
| cells | tile 24,000, top 13,000 | 11,490 | 5,967 (top's own) | 19 |
| channels between tiles | 15 um at most | n/a | 10.08 um | 19 |
| clock insertion | 4.6 ns | n/a | 3.019 ns | 19 |
| clock skew | 0.7 ns | 0.180 ns | 0.187 ns | 11, 19 |
| tile latency | 1.0 to 1.6 ns (planned 1.1 to 1.5) | 1.174 to 1.342 ns | 1.169 to 1.350 ns in place | 19 |
| static IR drop | 3% per rail (tile 2%, top 1%) | 0.125% | 0.123% (VSS) | 11, 19 |
| power (typical, workload) | none | 17.0 mW | 123.9 mW | 19 |
| routing layers | tile Metal1-4, top Metal1-5, no TopMetal2 | met | met, 0 TopMetal2 shapes | 11, 19 |
| tile models against flat timing | 100 ps | n/a | 2 ps | 19 |
| mutants (own bench) | 26 of 30, control 14 of 20 | 30 of 30, 20 of 20 | 27 of 30, 20 of 20 | 12, 12b |
| coverage (lines, branches) | 90% each | 100%, 100% | 99.4%, 99.0% | 12, 12b |

The raw cycle count is given because it grows a little less than in proportion
to 6 / `NUM_TILES`, so the normalized goal is easier below six tiles.

## Status

Release 1.0 is a commit on main; the section "Release" below names it.
Every check that the sign-off command makes has passed on these layouts, and
nothing is pending (`signoff/pending` is gone):

- `qra_tile`: SIGNOFF PASS (run 11 on the same layout; the tile's bench with
  its flush passes its whole run with `--release`, run 12b).
- `qra_top`: all 20 layout checks but DRC pass on the layout of run 19, and
  lock, design, bench, coverage, mutants and gatesim on the benches of run 12.
  DRC of this layout and the whole run with `--release` are the closing run
  (run 20).

`make signoff` rebuilds both levels from a clean checkout and runs all of
this with the project's own checks (flat timing, model check, clock check,
utilization, scan shift, four-state reset check, TopMetal2 spacing).

**RTL freeze.** The RTL is frozen; the specification's section "RTL freeze"
gives the state at the freeze and the fixed outlines. A later RTL change needs
a reason from a report, a review or a failing test.

## Open items

- No metal or active fill: the densities are below the kit's minimums and the
  chip adds fill (integration notes, "Fill"). A fill at the kit's rules costs
  up to 0.21 ns of setup slack at the top (run 16, an estimate, since the
  extraction takes fill as grounded).
- The eight SRAMs have no structural test: their BIST pins are tied inactive
  inside the block, so the chip can test them only through the block's
  function (integration notes, "SRAM test").
- Three mutants survive at the top (`u_feeder.due`, `g_tile[5].sum_valid` and
  `g_tile[1].west_kind` never reset). No output can differ within the
  specification (run 12); the bar is met without them.
- Bench weaknesses: the top's flush cannot tell an open `scan_out[5:4]` in the
  final netlist from the RTL's tied-low output when both are stuck at 0 (the
  scan shift simulation of the netlists covers it); a west lockup latch that
  is open in both phases passes the zero-delay flush; prior data is not
  checked in test mode, where it is undefined; the reset check simulates the
  synthesized netlists, not the routed ones, and not in test mode.
- The ECO stage was shown to repair setup (run 15); in a trial with a tighter
  hold uncertainty its hold repair left 17 tile output ports 0.020 ns short.
- Flat timing reports two drivers without parasitics on the layout of run 19
  (16 before, which were unread AHB input bits and two tie cells); the two
  were not identified again.

## Release

Release 1.0 is the commit on main whose message begins "Release 1.0"; its
notes are in `doc/release_notes.rst`, and run 20 in `runs/` is its release
run.

## Tools

The project needs the `signoff` command, which is its sign-off: a design is
signed off only when `signoff run signoff/NAME.toml` ends with SIGNOFF PASS.
Synthesis, layout, simulation and equivalence run on the tools listed in
[tools/README.rst](tools/README.rst), with the open tools (OpenROAD, KLayout,
Verilator) for pictures and the rest. The PDK is IHP SG13G2 in `$PDK_ROOT`.

## Test command

    make test

CI runs it through `.ci/run`. It runs the sign-off command's lock, design,
bench, coverage and mutants checks at both levels, the tile's flow through stitching with its log
checks, the equivalence check of that netlist against the RTL, the early
sign-off of both levels and the floorplan check.

## Build commands

    make signoff      # both levels to GDS, the sign-off command on each, the own checks
    make handoff      # GDS, LEF, netlist, Liberty, SPEF and SDC of both levels in build/handoff
    make pictures     # the layout pictures in runs/

`make signoff` takes `SIGNOFF_ARGS` for the sign-off command (for example
`SIGNOFF_ARGS="--record -j 4"`). A single level builds with
`make final LEVEL=qra_tile` (or `qra_top`), and each layout stage has its own
target (`floorplan`, `place`, `cts`, `route`, `eco`, `final`). The integration
notes (`doc/integration.rst`) list the hand-off's files.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level and tile testbenches |
| `model/` | bit-exact C model and the generator of `tests/cases/` |
| `constraints/` | SDC of each level, by mode |
| `flow/` | layout stages and the settings of each level |
| `scripts/` | stage checks, floorplan check, pictures |
| `signoff/` | sign-off configurations, locked limits, open items |
| `runs/` | table and records of the runs |
| `tools/` | the tool layer |

Results go to `build/`, which may be a link to a cache folder.
