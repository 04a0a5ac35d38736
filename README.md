# QR array

The QR array is the marginalization engine of the odometry chip: a
Givens-rotation QR engine that triangularizes a 48-column stacked matrix (up to
48 prior rows above up to 32 factor rows) in 16-bit fixed point and sends out
the new square-root prior. It is built on IHP SG13G2 at 133 MHz as six
identical hardened tiles (`qra_tile`, one folded row of the triangular array
each) and a top level (`qra_top`) with eight 256x32 SRAMs, the pass sequencer,
two streaming ports and an AHB-Lite slave on a 66 MHz fabric clock.

![top level after placement](runs/qra_top_place.png)

The top level after detailed placement (run 3 in `runs/`): the SRAM field at
the west, the six tiles in one row.

**Status: not signed off.** The tile is signed off (SIGNOFF PASS, run 5 in
`runs/`). The top is routed and its sign-off run is under way; `tb/pending`
and `signoff/pending` list what is open.

**RTL freeze.** The RTL is frozen; the specification's section "RTL freeze"
gives the state at the freeze and the fixed outlines. A later RTL change needs
a reason from a report, a review or a failing test.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| compute clock | 7.5 ns (133 MHz) | tile +0.66 ns, top +0.51 ns worst slack after placement (ideal clocks) | 2, 3 |
| fabric clock | 15 ns (66 MHz) | met after placement | 3 |
| `update_cycles * tiles / 6` | 18,900 | 17,762 at six tiles | bench `workload` |
| L_PIVOT, L_ELEM | 21 cycles each | 20 and 20 | tile bench |
| tile utilization, aspect | about 60%, about 2:1 | 56% (placed), 1.98 | 2 |
| top utilization, aspect | about 52%, about 2.5:1 | 52% (placed), 2.5 | 3 |
| channels between tiles | 15 um at most | 10 um | 3 |
| cells in all | about 121,000 | about 77,000 at synthesis (six tiles) | 1 |
| clock insertion, skew, tile latency | 4.6 ns, 0.7 ns, 1.0 to 1.6 ns | not measured yet (no clock tree) | |
| static IR drop | 3% per rail | not measured yet | |

The raw cycle count is given because it grows a little less than in proportion
to 6 / `NUM_TILES`, so the normalized goal is easier below six tiles.

## Tools

The project needs the `signoff` command, which is its sign-off: a design is
signed off only when `signoff run signoff/NAME.toml` ends with SIGNOFF PASS.
Synthesis, layout, simulation and equivalence run on the tools listed in
[tools/README.rst](tools/README.rst), with the open tools (OpenROAD, KLayout,
Verilator) for pictures and the rest. The PDK is IHP SG13G2 in `$PDK_ROOT`.

## Test command

    make test

CI runs it through `.ci/run`. It runs the sign-off command's lock, design and
bench checks at both levels, the tile's flow through stitching with its log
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
