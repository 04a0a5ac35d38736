{
  "top": "qra_top",
  "files": ["rtl/qra_pkg.sv", "rtl/qra_clock_gate.sv", "rtl/qra_lockup.sv", "rtl/qra_gain.sv",
            "rtl/qra_boundary.sv", "rtl/qra_rotator.sv", "rtl/qra_tile.sv",
            "rtl/qra_sync.sv", "rtl/qra_reset_sync.sv", "rtl/qra_fifo.sv", "rtl/qra_sram.sv",
            "rtl/qra_memory.sv", "rtl/qra_feeder.sv", "rtl/qra_return.sv", "rtl/qra_readout.sv",
            "rtl/qra_sequencer.sv", "rtl/qra_ahb.sv", "rtl/qra_mbist_compare.sv", "rtl/qra_mbist.sv",
            "rtl/qra_wake.sv",
            "rtl/qra_top.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 7.5, "target_ns": 7.5},
             {"port": "hclk", "period_ns": 15.0, "target_ns": 15.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": {"top": "qra_top_tb", "files": ["tb/qra_top_tb.sv"], "inc": [], "data": ["tests/cases"],
            "seconds": 40,
            "plusargs": ["+test=workload", "+test=sizes", "+test=passes", "+test=readout",
                         "+test=stalls +seed=3", "+test=pivots", "+test=random +seed=1", "+test=errors +flush",
                         "+test=reset_compute", "+test=reset_busy", "+test=reset_fabric",
                         "+test=reset_both +seed=5"]},
  "spec": "doc/specification.rst",
  "model": "model/qra_model.c",
  "macros": ["RM_IHPSG13_1P_256x32_c2_bm_bist", "qra_tile"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/qra_top/settings.tcl", "sdc": ["constraints/qra_top.sdc"]},
  "goal": {"figure": "update_cycles_at_six_tiles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
