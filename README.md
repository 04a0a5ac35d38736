# QR array

The QR array is the marginalization engine of the odometry chip: a
Givens-rotation QR engine that triangularizes a 48-column stacked matrix (up to
48 prior rows above up to 32 factor rows) in 16-bit fixed point and sends out
the new square-root prior. It is built on IHP SG13G2 at 133 MHz as six
identical hardened tiles (`qra_tile`, one folded row of the triangular array
each) and a top level (`qra_top`) with eight 256x32 SRAMs, the pass sequencer,
two streaming ports and an AHB-Lite slave on a 66 MHz fabric clock.

![top level after routing](runs/qra_top_final.png)

The routed top level (run 6 in `runs/`): the SRAM field at the west, the six
tiles in one row, the clock trunk along the north strip.

**Status: not signed off.** The tile is signed off (SIGNOFF PASS, runs 5
and 11 in `runs/`). The top's whole sign-off run ends in SIGNOFF OPEN: 30
checks pass, DRC and LVS included, and `mutants` stays open at 25 of 30
caught against a bar of 26 (runs 8, 9 and 11). Its figures are recorded in
`runs/signoff.csv`.
`make signoff` rebuilds both levels from a clean checkout byte for byte and
runs all of this (run 10). `signoff/pending` lists what is open, and the
section "Open items" below the rest.

**RTL freeze.** The RTL is frozen; the specification's section "RTL freeze"
gives the state at the freeze and the fixed outlines. A later RTL change needs
a reason from a report, a review or a failing test.

## Targets

Measured on the routed layouts at the slow corner (1.08 V, 125 C) with 5% OCV
for setup and at the fast corner for hold.

| target | limit | tile | top | run |
|---|---|---|---|---|
| compute clock | 7.5 ns, uncertainty 0.25/0.05 ns | setup met (worst flop path +0.217 ns), hold +0.100 ns | setup +0.559 ns, hold +0.143 ns | 5, 6 |
| fabric clock | 15 ns | n/a | met | 6 |
| port budgets | factor 3.0, prior 3.4, AHB 6.8 ns | n/a | met (sign-off sdc and slack) | 6 |
| `update_cycles * tiles / 6` | 18,900 | n/a | 17,762 at six tiles | bench `workload` |
| L_PIVOT, L_ELEM | 21 cycles each | 20 and 20 | n/a | tile bench |
| utilization | tile about 60%, top about 52% | 59.1% | 52.1% | 7 |
| aspect | tile about 2:1 tall, top about 2.5:1 wide | 2.0 | 2.5 | 7 |
| channels between tiles | 15 um at most | n/a | 10.08 um | 7 |
| clock insertion | 4.6 ns | n/a | 2.832 ns | 10 |
| clock skew | 0.7 ns | 0.180 ns | 0.202 ns | 5, 10 |
| tile latency | 1.0 to 1.6 ns (planned 1.1 to 1.5) | 1.172 to 1.339 ns | 1.167 to 1.349 ns in place | 10 |
| static IR drop | 3% per rail (tile 2%, top 1%) | 0.125% | 0.14% (VSS) | 5, 6 |
| routing layers | tile Metal1-4, top Metal1-5, no TopMetal2 | met | met, 0 TopMetal2 shapes | 5, 7 |
| tile models against flat timing | 100 ps | n/a | 23 ps | 7 |
| cells in all | about 121,000 | 11,695 | about 76,600 at synthesis (six tiles) | 1 |

The raw cycle count is given because it grows a little less than in proportion
to 6 / `NUM_TILES`, so the normalized goal is easier below six tiles.

## Open items

- Mutation at the top: 25 of 30 caught, bar 26 (24 of 30 at a release, where
  the scan-path bench does not count). Five survivors drop a reset that the
  running clock restores within one cycle of a reset of the specified length,
  or cut `rst_n` from the start crossing's reset; no in-specification test
  reaches them, and the proof that would set them aside stays undecided.
- No metal or active fill: densities are below the kit's minimums (run 10); the
  chip adds fill (integration notes, "Fill").
- The return path's east and middle stages are placed in the north strip, not
  the south strip of the plan; timing closes without a placement region.
- Two Metal2 minimum-area shapes at the tiles' outer pins pass at 0.1449 um2
  against 0.144.
- Bench: functional behaviour in test mode (reset bypass) is not simulated;
  `prior_data` is unknown after reset (valid-qualified data); the `CYCLES`
  bound for M = 48 only catches an over-count of 5 cycles or more.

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

Build a level with `make place LEVEL=qra_tile` (or `qra_top`). Results go to
`build/`, which may be a link to a cache folder.
