include = "signoff/qra_top.limits.toml"
design = "design.json"

[files]
synth = "build/qra_top/synth/qra_top.v"
def = "build/qra_top/10_final.def"
gds = "build/qra_top/10_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/qra_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qra_top.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "qra_tile"
lef = "build/qra_tile/views/qra_tile.lef"
gds = "build/qra_tile/10_final.gds"
lib = { slow = "build/qra_tile/views/qra_tile_slow.lib", typical = "build/qra_tile/views/qra_tile_typ.lib", fast = "build/qra_tile/views/qra_tile_fast.lib" }

# budgets of the ports that the specification sets beside the locked ones
[[timing.port]]
name = "*"
input_ns = [0.1, 1.5]
output_ns = [0.0, 1.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.1, 6.8]
