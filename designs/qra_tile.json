{
  "top": "qra_tile",
  "files": ["rtl/qra_pkg.sv", "rtl/qra_clock_gate.sv", "rtl/qra_lockup.sv", "rtl/qra_gain.sv",
            "rtl/qra_boundary.sv", "rtl/qra_rotator.sv", "rtl/qra_tile.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 7.5, "target_ns": 7.5}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {"top": "qra_tile_tb", "files": ["tb/qra_tile_tb.sv"], "inc": [], "data": ["tests/cases"],
            "seconds": 10,
            "plusargs": ["+test=l48", "+test=l5", "+test=l1", "+test=neg8",
                         "+test=idle", "+test=sat", "+test=round",
                         "+test=l48 +test_mode +flush"]},
  "spec": "doc/specification.rst",
  "model": "model/qra_model.c",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/qra_tile/settings.tcl", "sdc": ["constraints/qra_tile.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
