# QR array

The QR array is the marginalization engine of the odometry chip: a
Givens-rotation QR engine that triangularizes a 48-column stacked matrix (up to
48 prior rows above up to 32 factor rows) in 16-bit fixed point and sends out
the new square-root prior. It is built on IHP SG13G2 at 133 MHz as six
identical hardened tiles (`qra_tile`, one folded row of the triangular array
each) and a top level (`qra_top`) with eight 256x32 SRAMs, the pass sequencer,
two streaming ports and an AHB-Lite slave on a 66 MHz fabric clock.

![top level after routing](runs/qra_top_final.png)

The routed top level (runs 19 and 20 in `runs/`): the SRAM field at the
west, the six tiles in one row, and the three return-path regions along the
north strip.

## Targets

Measured on the routed layouts at the slow corner (1.08 V, 125 C) with 5% OCV
for setup and at the fast corner (1.32 V, -40 C) for hold. Every figure comes
from run 20, the release run: `make signoff` and `signoff run --release` on a
clean clone of commit 214f711 (release 1.0), unless the run column names
another. Runs are listed in `runs/README.rst`.

| target | limit | tile | top | run |
|---|---|---|---|---|
| compute clock | 7.5 ns, uncertainty 0.25/0.05 ns | setup met (worst flop path +0.122 ns in the flow's final report), hold +0.100 ns | setup +0.454 ns, hold +0.154 ns | 20 |
| fabric clock | 15 ns | n/a | met | 20 |
| port budgets | factor 3.0, prior 3.4, AHB 6.8 ns | n/a | met (sign-off sdc, slack and clocks) | 20 |
| `update_cycles * tiles / 6` | 18,900 | n/a | 17,762 at six tiles | 20 (bench `workload`) |
| L_PIVOT, L_ELEM | 21 cycles each | 20 and 20 | n/a | 20 (tile bench) |
| utilization | tile about 60%, top about 52% | 59.1% | 52.1% | 20 |
| aspect | tile about 2:1 tall, top about 2.5:1 wide | 2.0 | 2.5 | 20 |
| outline | tile 490.56 x 971.46 um, top 4,074.24 x 1,640.52 um | 476,559 um2 | 6,683,872 um2 | 20 |
| cells | tile 24,000, top 13,000 | 11,490 | 5,967 (top's own) | 20 |
| channels between tiles | 15 um at most | n/a | 10.08 um | 20 |
| clock insertion | 4.6 ns | n/a | 3.011 ns | 20 |
| clock skew | 0.7 ns | 0.180 ns | 0.186 ns | 20 |
| tile latency | 1.0 to 1.6 ns (planned 1.1 to 1.5) | 1.172 to 1.339 ns | 1.167 to 1.348 ns in place | 20 |
| static IR drop | 3% per rail (tile 2%, top 1%) | 0.123% | 0.123% (VSS) | 20 |
| power (typical, workload) | none | 17.0 mW | 122.5 mW | 20 |
| routing layers | tile Metal1-4, top Metal1-5, no TopMetal2 | met | met, 0 TopMetal2 shapes | 20 |
| tile models against flat timing | 100 ps | n/a | 20 ps | 20 |
| mutants (own bench) | 26 of 30, control 14 of 20 | 30 of 30, 20 of 20 | 27 of 30, 20 of 20 | 20 |
| coverage (lines, branches) | 90% each | 100%, 100% | 99.4%, 99.0% | 20 |

The raw cycle count is given because it grows a little less than in proportion
to 6 / `NUM_TILES`, so the normalized goal is easier below six tiles.

## Status

**Signed off.** Release 1.0 (commit 214f711) passed its release run (run
20): one `make signoff` from a clean clone with an empty build folder, and
`signoff run --release` at each level on what it built.

- `qra_tile`: SIGNOFF PASS (29 checks with `--record`, 30 with `--release`).
- `qra_top`: SIGNOFF PASS (31 checks with `--record`, 32 with `--release`),
  DRC with the kit's extra rules and LVS included.
- The project's own checks passed: flat timing, model check, clock check,
  utilization, scan shift, four-state reset check and TopMetal2 spacing.

Nothing is pending, and `signoff/pending` is gone. The figures are recorded
in `runs/signoff.csv`.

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
- The top's power read 122.5 mW in run 20 and 123.9 mW in run 19 on the same
  layout and bench; the difference is inside the record's 2% and was not
  traced.
- Flat timing reports 16 drivers without parasitics in run 20. On the
  layout of run 11 the same count was unread AHB input bits and two tie
  cells, which drive nothing timed; they were not listed again here.

## Release

Release 1.0 is commit 214f711 on main. Its notes are in
`doc/release_notes.rst`, and run 20 in `runs/` is its release run.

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
