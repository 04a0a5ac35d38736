====
Runs
====

Each row is a run that decided something. Its record, in this folder, gives
the reports it rests on. Slack is at the slow corner with 5% OCV and the
specification's uncertainty. Until the clock tree is built, clocks are ideal
with the planned latency (tile 1.3 ns at its flops, top 3.3 ns), so those
figures are estimates.

===  ========  =========  ==========  ==========  =======  ==========  =====  ==============
run  level     stage      WNS (ns)    TNS (ns)    hold     overflow    DRC    area (um2)
===  ========  =========  ==========  ==========  =======  ==========  =====  ==============
1    both      synthesis  n/a         n/a         n/a      n/a         n/a    216,032 (tile)
2    qra_tile  placement  +0.658      0           not run  0 (trial)   n/a    259,131
3    qra_top   placement  -3.839      -3.877      not run  57 (trial)  n/a    3,420,707
3a   qra_top   placement  +0.512      0           not run  not run     n/a    3,420,707
4    qra_tile  route      +0.217 (1)  0           +0.100   0           0      273,900
5    qra_tile  sign-off   0 (1)       0           +0.100   0           0      273,900
6    qra_top   sign-off   +0.559      0           +0.143   0           0      3,430,909 (2)
8    qra_top   sign-off   +0.559      0           +0.143   0           0      3,430,909 (2)
10   both      sign-off   as 5 and 8  0           as 5, 8  0           0      as 5 and 8
11   qra_tile  sign-off   0 (1)       0           +0.100   0           0      273,900
11   qra_top   sign-off   +0.559      0           +0.143   0           0      3,430,909 (2)
12   qra_top   bench      n/a         n/a         n/a      n/a         n/a    n/a
12b  qra_tile  sign-off   0 (1)       0           +0.100   0           0      273,900
13   qra_top   mutants    n/a         n/a         n/a      n/a         n/a    n/a
14   qra_top   sign-off   +0.454      0           +0.154   0           not    3,433,946 (2)
                                                                       run
15   both      ECO        as 11       0           as 11    0           0 (3)  as 11
16   both      fill (4)   +0.381      0           +0.132   n/a         n/a    as 11
17   both      faults     n/a         n/a         n/a      n/a         n/a    n/a
18   both      views      n/a         n/a         n/a      n/a         n/a    n/a
19   qra_top   sign-off   +0.454      0           +0.154   0           (5)    3,433,946 (2)
20   qra_tile  sign-off   0 (1)       0           +0.100   0           0      273,900
20   qra_top   sign-off   +0.454      0           +0.154   0           0      3,433,946 (2)
21   qra_top   global     +0.262      0           not run  7 (6)       n/a    3,456,525 (2)
               route
22   qra_tile  sign-off   0 (1)       0           +0.100   0           0      273,900
22   qra_top   sign-off   +0.549      0           +0.154   0           0      3,456,823 (2)
23   ECO (7)   ECO trial  +0.549      0           +0.154   8 (8)       n/a    n/a (9)
24   ECO (7)   ECO        +0.549      0           +0.154   6 (8)       not    3,458,303 (2)
                                                                       run
25   qra_tile  sign-off   0 (1)       0           +0.100   0           0      273,900
25   qra_top   sign-off   +0.549      0           +0.154   0           0      3,456,823 (2)
25   ECO (7)   sign-off   +0.549      0           +0.154   0           0      3,458,303 (2)
26   qra_tile  spare      0 (1)       0           +0.081   0           not    279,135
               trial                                                   run
27   both      closure    as 28       0           as 28    0           not    as 28
                                                                       run
28   qra_tile  sign-off   0 (1)       0           +0.109   0           0      278,848
28   qra_top   sign-off   +0.201      0           +0.152   0           0      3,474,596 (2)
30   ECO (10)  ECO trial  +0.201      0           +0.152   0 (11)      not    as 28
                                                                       run
31   ECO (10)  sign-off   +0.201      0           +0.152   0 (11)      0      3,474,596 (2)
32   qra_tile  sign-off   0 (1)       0           +0.109   0           0      278,848
32   qra_top   sign-off   +0.201      0           +0.152   0           0      3,474,596 (2)
32   ECO (10)  sign-off   +0.201      0           +0.152   0 (11)      0      3,474,596 (2)
33   ECO (10)  power      n/a         n/a         n/a      n/a         n/a    n/a
34   qra_top   route      +0.455      0           +0.158   0           not    3,475,101 (2)
                                                                       run
35   qra_tile  sign-off   0 (1)       0           +0.109   0           0      278,848
35   qra_top   sign-off   +0.455      0           +0.158   0           0      3,475,101 (2)
36   qra_top   sign-off   +0.522      0           +0.157   0           not    3,477,333 (2)
               (12)                                                    run
37   qra_tile  sign-off   0 (1)       0           +0.109   0           0      278,848
37   qra_top   sign-off   +0.522      0           +0.157   0           0      3,477,333 (2)
===  ========  =========  ==========  ==========  =======  ==========  =====  ==============

(1) worst flop path; the sign-off figure reads 0 because the lockup latches
borrow time.

(2) design area of the top's own cells with the SRAM and tile outlines.

(3) router violations of the ECO stage; it changed nothing on either level.

(4) the top with fill, flop paths, from the flow's timing and not from
sign-off; an estimate (see the record).

(5) DRC of this layout ran in run 20 (0 violations).

(6) tracks over at the last iteration, on gcell edges that still have free
tracks; the first RTL's wide BIST bus gave 2,057 (see the record).

(7) ``qra_top_interrupt``, the ECO level of release 1.2.

(8) tracks over when the whole level is routed globally from scratch
(``make eco-figures``); release 1.1's top reads 9 in the same way.

(9) the trial's database was replaced by run 24's; it had two cells more.

(10) ``qra_top_error_irq``, the ECO level of release 1.4: release 1.3's top
with the error interrupt in metal only.

(11) router violations of the incremental routing; the ECO routes only the
nets it changes.

(12) every sign-off group but DRC, LVS and those that need the bench's
figures or the tile's run; the same layout as run 37.

Records:

- `01_first_synthesis.rst`: cell counts and the choice of six tiles
- `02_tile_placement.rst`: tile floorplan, scan and placement
- `03_top_placement.rst`: top floorplan, the reset-bypass path and its fix
- `04_tile_back_end.rst`: tile clock tree, routing and its first sign-off runs
- `05_tile_signoff.rst`: SIGNOFF PASS of the tile, figures in `signoff.csv`
- `06_top_back_end.rst`: top clock trunk, routing and its sign-off by groups
- `07_own_checks.rst`: the project's own checks on both levels
- `08_top_record.rst`: the top's run with ``--record``, and the antenna probe
- `09_scan_path_benches.rst`: scan-path benches against the lockup-latch mutants
- `10_clean_signoff.rst`: ``make signoff`` from a clone, hand-off and density probe
- `11_final_signoff.rst`: whole runs after run 9, tile PASS and top OPEN (mutants)
- `12_top_bench_mutants.rst`: scan flush, reset and exact cycle-count tests in the top's bench; 27 of 30 mutants
- `12b_tile_bench_flush.rst`: chain flush and test-mode run in the tile's own bench
- `13_mutant_proofs.rst`: more patience gives the top's mutant proofs no more time
- `14_return_path.rst`: placement regions for the return path's three stages
- `15_eco_stage.rst`: the ECO stage, unchanged on both levels, and its demonstration
- `16_fill_cost.rst`: what metal fill costs timing, and densities with fill
- `17_faults.rst`: planted faults for the project's own checks
- `18_handoff_views.rst`: hand-off views, the top's Liberty with its macros, SDC by mode
- `19_merged_layout.rst`: the merged layout by groups of checks and the own checks
- `20_release.rst`: release 1.0, `make signoff` from a clean clone and `--release` at both levels, SIGNOFF PASS
- `21_mbist_global_route.rst`: the memory BIST at the top judged at global route, the wide bus against the narrowed one, congestion maps
- `22_release.rst`: release 1.1, `make signoff` from a clean clone and `--release` at both levels, SIGNOFF PASS
- `23_interrupt_trial.rst`: trial of the interrupt ECO on release 1.1's rebuilt top, the counts that set its targets, and the three faults it showed
- `24_interrupt_eco.rst`: the interrupt ECO with its final script, and the table before and after
- `25_release.rst`: release 1.2, `make signoff` from a clean clone and `--release` on the tile, release 1.1's top and the ECO level
- `26_fold_and_spare_trial.rst`: the interrupt folded into `rtl/` and `tb/`, equal to release 1.2's patched copies, and the spare trial on release 1.2's placed tile under the sign-off's logic and timing checks
- `27_spare_closure.rst`: both levels with spare clusters, the five faults that changed the flow, and the checks on the last scratch build
- `28_release.rst`: release 1.3, `make signoff` from a clean clone and `--release` on the tile and the top, the pins against release 1.2's abstracts, figures against run 25
- `29_power_bist_window.rst`: the memory test's power and drop on release 1.3's layout in a window corrected for release 1.2's bench
- `30_error_irq_trial.rst`: trial of the error interrupt in metal only on release 1.3's rebuilt top: decode nets found by function, the spare map, fanouts before and after, and the sign-off's logic and timing checks on it
- `31_error_irq_eco.rst`: the error interrupt ECO with its final script, bench and reset-check patches, every sign-off group and the own checks on it, the masks that change, and the table before and after
- `32_release.rst`: release 1.4, `make signoff` from a clean clone and `--release` on the tile, release 1.3's top and the ECO level, figures against run 28
- `33_idle_baseline.rst`: idle power of release 1.4's top, 30.5 mW against 126.4 mW in the workload, split by kind of cell and by unit, and what still toggles
- `34_run_gate_layout.rst`: the run gate and the wake set in the top's layout, judged at the clock stage and after routing, with idle power, workload power and the fill tolerance
- `35_release.rst`: release 1.5, `make signoff` from a clean clone and `--release` at both levels
- `36_reset_crossings.rst`: the reset crossings' fault shown by a bench with a late reset on one flop of each pair, the mend and its review, and the rebuilt top under every sign-off group but DRC and LVS
- `37_release.rst`: release 1.5.1, `make signoff` from a clean clone and `--release` at both levels
