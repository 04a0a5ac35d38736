include = "signoff/qra_top.limits.toml"
name = "qra_top_error_irq"
design = "build/qra_top_error_irq/src/design.json"

# The kit's decks with their extra rules take about two hours on the top's
# 6.7 mm2, near the time-out of three.
patience = 2

# The ECO level: release 1.3's routed top with the error interrupt made in
# metal. files.synth is the patched RTL's netlist, the reference of the ECO.
[files]
synth = "build/qra_top_error_irq/synth/qra_top.v"
def = "build/qra_top_error_irq/10_final.def"
gds = "build/qra_top_error_irq/10_final.gds"

# The layout is made with the kit's own technology LEF. Its rule for the via
# arrays from Metal5 to TopMetal1 under the top's supply straps
# (viaTop1Array) has another name in the flow platform's copy, which cannot
# read the top's DEF.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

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
name = "hresetn"
modes = ["func"]
input_ns = [0.1, 6.8]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 6.8]
load_ff = 20

[[timing.port]]
name = "*"
input_ns = [0.1, 1.5]
output_ns = [0.0, 1.5]
driver = "sg13g2_buf_4"
load_ff = 20

# scan, added by the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop of the top for a mux-D scan flop and stitches the top's own chains from scan_in[5:4] to scan_out[5:4], which the RTL leaves open and tied low"

# AHB-Lite signals that the interface leaves unused
[[allow]]
what = "constant_output"
names = ["ahb_hrdata[24]", "ahb_hrdata[25]", "ahb_hrdata[26]", "ahb_hrdata[27]",
         "ahb_hrdata[28]", "ahb_hrdata[29]", "ahb_hrdata[30]",
         "ahb_hreadyout", "ahb_hresp"]
reason = "no register has a field in read data bits 30:24 (BIST_FAIL.VALID is bit 31), and the slave has no wait states and no error response"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]",
         "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]",
         "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "every transfer is taken as a word at a word address, htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY, and no register takes write data bits 31:24"

# crossings between clk and hclk, and the resets, as the specification lists them
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.start_toggle", "u_sequencer.busy"]
reason = "the start toggle crosses into clk and the busy level into hclk, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.bist_toggle", "u_mbist.running", "u_mbist.finish_toggle", "u_mbist.refuse_toggle"]
reason = "the memory BIST's start toggle crosses into clk, and its test level and the two answer toggles into hclk, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.result_fail", "u_mbist.result_banks", "u_mbist.result_valid", "u_mbist.result_bank",
        "u_mbist.result_word", "u_mbist.result_element"]
to = ["u_ahb.bist_fail", "u_ahb.bist_banks", "u_ahb.bist_valid", "u_ahb.bist_bank",
      "u_ahb.bist_word", "u_ahb.bist_element"]
reason = "the BIST results change only at the end of a test, and the slave samples them when the synchronized test level falls or the answer toggle is seen, at least 5,600 clk cycles before they can change again"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.sizes"]
to = ["u_sequencer.factor_count", "u_sequencer.marginal", "u_sequencer.prior_count"]
reason = "the sizes are held stable from an accepted start to the end of the update, and the sequencer samples them under the synchronized start toggle"

[[crossing]]
scheme = "qualified"
from = ["u_sequencer.cycles_high", "u_sequencer.cycles_low"]
to = ["u_ahb.cycles"]
reason = "the cycle count is still once busy has fallen, and the slave samples it when the synchronized busy level falls"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_compute_reset.stages", "u_compute_reset_hclk.stages", "u_start_reset.stages"]
reason = "rst_n asserts asynchronously and is released into clk and into hclk through reset synchronizers"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_start_reset.stages"]
reason = "hresetn also clears the clk end of the start crossing, through a reset synchronizer on clk"

# scan path of the RTL, from scan_in[3:0] through the lockup latches of every tile to scan_out[3:0]
[[extra_bench]]
top = "qra_top_scanpath_tb"
files = ["build/qra_top_error_irq/src/tb/qra_top_scanpath_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

# Planted faults of the own checks. Each damages a copy of a built file of
# the top, and its check must fail with the message.
[[fault]]
name = "eco_bist_faults_results_never_loaded"
patch = "tests/faults/bist_results_never_loaded.patch"
build = "make eco-source"
command = "make bist-faults TOP_LEVEL=qra_top_error_irq"
says = "bist_faults: FAIL"
needs = []

[[fault]]
name = "eco_flat_timing_top_capacitance"
build = "python3 tests/faults/scale_spef.py build/qra_top_error_irq/10_final_slow.spef build/signoff/qra_top_error_irq/parasitics/slow_*.spef --nets '.*' --capacitance 2"
command = "make flat-timing TOP_LEVEL=qra_top_error_irq"
says = "flat_timing: FAIL func setup at slow"
needs = ["build/qra_tile/10_final.v", "build/qra_tile/10_final_slow.spef", "build/qra_tile/10_final_fast.spef",
         "build/qra_top_error_irq/10_final.v", "build/qra_top_error_irq/10_final_slow.spef", "build/qra_top_error_irq/10_final_fast.spef"]

[[fault]]
name = "eco_model_check_missing_extraction"
build = "rm -f build/qra_top_error_irq/10_final_fast.spef build/signoff/qra_top_error_irq/parasitics/fast_*.spef"
command = "make model-check TOP_LEVEL=qra_top_error_irq"
says = "model_check: FAIL no parasitics of qra_top_error_irq"
needs = ["build/qra_tile/10_final.v", "build/qra_tile/10_final_slow.spef", "build/qra_tile/10_final_fast.spef",
         "build/qra_top_error_irq/10_final.v", "build/qra_top_error_irq/10_final_slow.spef", "build/qra_top_error_irq/10_final_fast.spef"]

[[fault]]
name = "eco_clock_check_slow_spare_flop_leaf"
build = "python3 tests/faults/scale_spef.py build/qra_top_error_irq/10_final_slow.spef build/signoff/qra_top_error_irq/parasitics/slow_*.spef --pins 'spare_7_flop0:CLK' --capacitance 3 --resistance 3000"
command = "make clock-check TOP_LEVEL=qra_top_error_irq"
says = "FAIL hclk skew"
needs = ["build/qra_tile/10_final.v", "build/qra_tile/10_final_slow.spef", "build/qra_tile/10_final_fast.spef",
         "build/qra_top_error_irq/10_final.v", "build/qra_top_error_irq/10_final_slow.spef", "build/qra_top_error_irq/10_final_fast.spef"]

[[fault]]
name = "eco_utilization_check_wide_channel"
build = "python3 tests/faults/move_instance.py build/qra_top_error_irq/10_final.def 'g_tile[5].u_tile' 20"
command = "make utilization-check TOP_LEVEL=qra_top_error_irq"
says = "utilization_check: FAIL channels between tiles"
needs = ["build/qra_tile/10_final.def", "build/qra_top_error_irq/10_final.def"]

[[fault]]
name = "eco_scan_shift_base_netlist"
build = "cp build/qra_top/10_final.v build/qra_top_error_irq/10_final.v"
command = "make scan-shift TOP_LEVEL=qra_top_error_irq"
says = "qra_top_error_irq chain 5 has 117 flops, not 119"
needs = ["build/qra_tile/10_final.v", "build/qra_top/10_final.v", "build/qra_top_error_irq/10_final.v"]

[[fault]]
name = "eco_scan_shift_inverted_input"
build = "python3 tests/faults/invert_scan_input.py build/qra_top_error_irq/10_final.v 5"
command = "make scan-shift TOP_LEVEL=qra_top_error_irq"
says = "scan_shift: FAIL qra_top_error_irq shift simulation failed"
needs = ["build/qra_tile/10_final.v", "build/qra_top_error_irq/10_final.v"]

[[fault]]
name = "eco_reset_xcheck_irq_reset"
build = "python3 tests/faults/drop_reset.py build/qra_top_error_irq/synth/qra_top.v irq"
command = "make reset-xcheck TOP_LEVEL=qra_top_error_irq"
says = "reset_xcheck: FAIL netlist"
needs = ["build/qra_tile/synth/qra_tile.v", "build/qra_top_error_irq/synth/qra_top.v"]

# IRQ_STATUS[3] without its reset: seen only since the reset bench enables
# every interrupt bit after the resets
[[fault]]
name = "eco_reset_xcheck_error_status_reset"
build = "python3 tests/faults/drop_reset.py build/qra_top_error_irq/synth/qra_top.v '\\u_ahb.irq_status[3]'"
command = "make reset-xcheck TOP_LEVEL=qra_top_error_irq"
says = "reset_xcheck: FAIL netlist"
needs = ["build/qra_tile/synth/qra_tile.v", "build/qra_top_error_irq/synth/qra_top.v"]

[[fault]]
name = "eco_tm2_spacing_top_pair"
build = "python3 tests/faults/tm2_pair.py build/qra_top_error_irq/10_final.gds"
command = "make tm2-spacing TOP_LEVEL=qra_top_error_irq"
says = "TopMetal2 spacings under 5.0 um in qra_top"
needs = ["build/qra_tile/10_final.gds", "build/qra_top_error_irq/10_final.gds"]

[[fault]]
name = "eco_check_floorplan_clock_pin_moved"
build = "python3 tests/faults/move_pin.py build/qra_top_error_irq/10_final.def clk -2000"
command = "make check-floorplan-top TOP_LEVEL=qra_top_error_irq"
says = "FAIL design: clk at the east corner of the north edge"
needs = ["build/qra_top_error_irq/10_final.def"]

[[fault]]
name = "eco_check_floorplan_free_spare_input_open"
build = "python3 tests/faults/open_pin.py build/qra_top_error_irq/10_final.def spare_0_nand0 B"
command = "make check-floorplan-top TOP_LEVEL=qra_top_error_irq"
says = "spare_0_nand0/B open"
needs = ["build/qra_top_error_irq/10_final.def"]

[[fault]]
name = "eco_check_floorplan_compute_reset_sync_split"
build = "python3 tests/faults/splice_scan.py build/qra_top_error_irq/10_final.def 'u_ahb.u_compute_reset_sync.first_stage$_DFF_PN0_' 'u_ahb.irq_enable[0]$_DFFE_PN0P_'"
command = "make check-floorplan-top TOP_LEVEL=qra_top_error_irq"
says = "chain 5 goes on from the first stage u_ahb.u_compute_reset_sync.first_stage"
needs = ["build/qra_top_error_irq/10_final.def"]

[[fault]]
name = "eco_check_floorplan_base_layout"
build = "cp build/qra_top/10_final.def build/qra_top_error_irq/10_final.def"
command = "make check-floorplan-top TOP_LEVEL=qra_top_error_irq"
says = "FAIL design: 0 spare cells in use, 2 flops planned"
needs = ["build/qra_top/10_final.def", "build/qra_top_error_irq/10_final.def"]

[[fault]]
name = "eco_check_floorplan_used_spare_input_tied"
build = "python3 tests/faults/tie_pin.py build/qra_top_error_irq/10_final.def spare_7_aoi0 B1"
command = "make check-floorplan-top TOP_LEVEL=qra_top_error_irq"
says = "spare_7_aoi0/B1 on the tie net spare_7_low0"
needs = ["build/qra_top_error_irq/10_final.def"]

[[fault]]
name = "eco_check_floorplan_used_spare_flop_bypassed"
build = "python3 tests/faults/bypass_scan.py build/qra_top_error_irq/10_final.def spare_16_flop1"
command = "make check-floorplan-top TOP_LEVEL=qra_top_error_irq"
says = "spare_16_flop1 on no chain"
needs = ["build/qra_top_error_irq/10_final.def"]

# The ECO changes release 1.3's routed top in metal only: every cell keeps
# its master, place and orientation, and the base layers stay as they were.
[frozen]
start = "build/qra_top/10_final.def"
keep = ["placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]

# targets of the ECO
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# nets whose wires differ from the base's: 47 in the trial (run 30), the 42
# nets whose pins the ECO changes and 5 neighbours that the router moved
[[goal]]
figure = "nets_rerouted"
max = 47
