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
