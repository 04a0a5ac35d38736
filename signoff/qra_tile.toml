include = "signoff/qra_tile.limits.toml"
design = "designs/qra_tile.json"

[files]
synth = "build/qra_tile/synth/qra_tile.v"
def = "build/qra_tile/10_final.def"
gds = "build/qra_tile/10_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/qra_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qra_tile.sdc"]

# port budgets of the tile, derived in the specification (Abutted stream paths)
[[timing.port]]
name = "*"
input_ns = [0.2, 0.8]
output_ns = [0.0, 1.1]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "in_*"
input_ns = [0.08, 1.7]

[[timing.port]]
name = "out_*"
output_ns = [-0.2, 6.0]

[[timing.port]]
name = "scan_in*"
input_ns = [0.05, 0.8]

# scan, added by the layout flow
[[allow]]
what = "latch"
names = ["g_scan*.u_west_lockup.u_cell", "g_scan*.u_east_lockup.u_cell"]
reason = "lockup latches of the RTL at both ends of each scan chain, transparent while clk is low"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop for a mux-D scan flop after synthesis and stitches the chains between the lockup latches"

# scan path of the RTL, from scan_in through both lockup latches to scan_out
[[extra_bench]]
top = "qra_tile_scanpath_tb"
files = ["tb/qra_tile_scanpath_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

# Planted faults of the own checks. Each damages a copy of a built file of
# the tile, or patches a source, and its check must fail with the message.
[[fault]]
name = "flat_timing_tile_capacitance"
build = "python3 tests/faults/scale_spef.py build/qra_tile/10_final_slow.spef build/signoff/qra_tile/parasitics/slow_*.spef --nets '.*' --capacitance 2"
command = "make flat-timing"
says = "flat_timing: FAIL func setup at slow"
needs = ["build/qra_tile/10_final.v", "build/qra_tile/10_final_slow.spef", "build/qra_tile/10_final_fast.spef",
         "build/qra_top/10_final.v", "build/qra_top/10_final_slow.spef", "build/qra_top/10_final_fast.spef"]

[[fault]]
name = "model_check_late_out_valid"
build = "python3 tests/faults/shift_arcs.py build/qra_tile/views/qra_tile_slow.lib out_valid 0.15"
command = "make model-check"
says = "slacks over 0.100 ns in func at slow"
needs = ["build/qra_tile/10_final.v", "build/qra_tile/10_final_slow.spef", "build/qra_tile/10_final_fast.spef",
         "build/qra_top/10_final.v", "build/qra_top/10_final_slow.spef", "build/qra_top/10_final_fast.spef"]

[[fault]]
name = "clock_check_slow_tile_tree"
build = "python3 tests/faults/scale_spef.py build/qra_tile/10_final_slow.spef build/signoff/qra_tile/parasitics/slow_*.spef --nets 'clknet_.*' --capacitance 3 --resistance 3"
command = "make clock-check"
says = "FAIL latency from clk to"
needs = ["build/qra_tile/10_final.v", "build/qra_tile/10_final_slow.spef", "build/qra_tile/10_final_fast.spef",
         "build/qra_top/10_final.v", "build/qra_top/10_final_slow.spef", "build/qra_top/10_final_fast.spef"]

[[fault]]
name = "utilization_check_short_core"
build = "python3 tests/faults/drop_rows.py build/qra_tile/10_final.def 50"
command = "make utilization-check"
says = "utilization_check: FAIL qra_tile utilization"
needs = ["build/qra_tile/10_final.def", "build/qra_top/10_final.def"]

[[fault]]
name = "scan_shift_cut_chain"
build = "python3 tests/faults/cut_scan.py build/qra_tile/10_final.v build/signoff/qra_tile/layout/final.v"
command = "make scan-shift"
says = "no way on from net"
needs = ["build/qra_tile/10_final.v", "build/qra_top/10_final.v"]

[[fault]]
name = "tm2_spacing_tile_pair"
build = "python3 tests/faults/tm2_pair.py build/qra_tile/10_final.gds"
command = "make tm2-spacing"
says = "TopMetal2 spacings under 5.0 um in qra_tile"
needs = ["build/qra_tile/10_final.gds", "build/qra_top/10_final.gds"]

[[fault]]
name = "check_floorplan_east_pins_offset"
patch = "tests/faults/east_pins_offset.patch"
command = "make check-floorplan"
says = "in_* pins at the offsets and layers of out_*: 21 apart"
needs = ["build/qra_tile/synth/qra_tile.v"]

[[fault]]
name = "stage_checks_misspelled_port"
patch = "tests/faults/misspelled_port.patch"
command = "make ci-flow"
says = "FAIL unmatched constraint"
needs = ["build/qra_tile/synth/qra_tile.v"]

[[fault]]
name = "reset_xcheck_tile_out_last_reset"
build = "python3 tests/faults/drop_reset.py build/qra_tile/synth/qra_tile.v out_last"
command = "make reset-xcheck"
says = "reset_xcheck: FAIL tile netlist"
needs = ["build/qra_tile/synth/qra_tile.v", "build/qra_top/synth/qra_top.v"]

[[fault]]
name = "check_floorplan_tile_cluster_removed"
build = "python3 tests/faults/drop_cluster.py build/qra_tile/10_final.def 0"
command = "make check-floorplan-tile"
says = "FAIL design: largest distance from a standard cell to a spare cluster"
needs = ["build/qra_tile/10_final.def"]

[[fault]]
name = "check_floorplan_tile_spare_flop_on_chain"
build = "python3 tests/faults/splice_scan.py build/qra_tile/10_final.def 'diagonal_sum_valid$_DFF_PN0_' spare_0_flop0"
command = "make check-floorplan-tile"
says = "spare_0_flop0 on chain"
needs = ["build/qra_tile/10_final.def"]
