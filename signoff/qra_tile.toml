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
