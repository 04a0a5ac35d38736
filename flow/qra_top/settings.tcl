# Layout settings of the top level

# libraries
# The tiles are placed as the abstract and timing views of the placed tile.
set sram_master RM_IHPSG13_1P_256x32_c2_bm_bist
set sram_dir $kit_dir/sg13g2_sram
if {[info exists ::env(TILE_VIEWS)]} {
  set tile_views $::env(TILE_VIEWS)
} else {
  set tile_views [file dirname $build]/qra_tile/views
}
set macro_lefs [list $sram_dir/lef/$sram_master.lef $tile_views/qra_tile.lef]
set macro_libs [list \
  slow [list $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib $tile_views/qra_tile_slow.lib] \
  fast [list $sram_dir/lib/${sram_master}_fast_1p32V_m55C.lib $tile_views/qra_tile_fast.lib]]
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}

# routing
# Clock nets keep off Metal2, so that the long ones meet the same few
# layers in every run and the balance of the trunk holds after routing.
set signal_layers Metal2-Metal5
set clock_layers Metal3-Metal5
set max_signal_layer Metal5
set max_supply_layer TopMetal1

# floorplan
# The SRAMs and the tile outlines count as taken area.
set core_utilization 0.52
set core_aspect 0.4
set core_allowance 0.10
set core_margin {7.56 7.56 9.60 9.60}
set core_size {4055.04 1625.40}
set site CoreSite
set track_pitch {Metal1 {0.48 0.42} Metal2 {0.48 0.42} Metal3 {0.48 0.42} Metal4 {0.48 0.42} Metal5 {0.48 0.42}}

# macros
# Two columns of four SRAMs at the west. Each pair is mirrored so that both
# rows of pins face the channel between them, which leads east to the
# feeder. The capture registers and hold cells stand in the channels, at
# the pins. The gap between the columns carries the wires that cross from
# channel to channel. The tiles stand in one row, east of the SRAMs.
set place_macros 1
set sram_field_west 40.0
set sram_column_gap 60.0
set sram_pin_channel 60.0
set sram_pair_gap 30.0
set sram_halo 10.0
set sram_metal1_margin 1.0

# The channel is 10 um on the 0.48 um site grid. East of the last tile stay
# the first registers of the return path.
set tile_channel 10.08
set tile_east_margin 60.0

# return path
# The three register stages run along the north strip. Placed in the south
# strip they drew the write packer down into the SRAM channels, and global
# routing overflowed in the gap between the SRAM columns. Each region is
# half filled by its stage's scan flops.
set return_strip north
set return_stages {
  east   {^u_return\.east_stage}
  middle {^u_return\.middle_stage}
  west   {^u_return\.west(\[|_valid)}
}
set return_region_rows 8
set return_region_density 0.5

# memory BIST
# The controller stands at the south edge, its region ending under the east
# edge of the SRAM field, between the AHB slave and the mbist_ pins. Its
# flops, the only cells that keep the controller's name after synthesis,
# and the gates that feed only them join the region and half fill it.
set mbist_cells {^u_mbist\.}
set mbist_region_rows 40
set mbist_region_density 0.5

# wake set
# The run gate and the flops that keep the ungated clock stand in a region
# at the middle of the north strip. The gate's enable path stays inside it.
set run_gate_clocks {clk}
set wake_cells {^u_wake\.|^u_run_gate\.}
set wake_position 0.5
set wake_region_rows 8
set wake_region_density 0.5

# The BIST bus is one net a bit to all eight SRAMs. Each bit gets a buffer
# at the open end of every pair channel. Where a bit has more pins in the
# channel than the fanout limit (the data bit has 64, each mask bit 32),
# the entry buffer drives a leaf buffer for every 8 pins along the channel.
set sram_bist_inputs {A_BIST_EN A_BIST_MEN A_BIST_WEN A_BIST_REN A_BIST_ADDR* A_BIST_DIN* A_BIST_BM*}
set bist_entry_buffer sg13g2_buf_4
set bist_leaf_buffer sg13g2_buf_2
set bist_fanout 8
set bist_region_density 0.5

# Each compare unit stands in a band along its SRAM's pin edge, beside the
# capture register that it reads.
set compare_cells {^u_memory\.g_bank\[\d+\]\.u_compare\.}
set compare_region_density 0.5

# pins
# The scan inputs stand near tile 0 and the outputs near the last tile, so
# that the chains through the tiles run straight from west to east.
set pin_pitch 1.92
set pin_groups {
  west  Metal3 0.85 {factor_valid factor_ready factor_data* prior_valid prior_ready prior_data*}
  south Metal4 0.15 {hclk hresetn ahb_hsel ahb_hready ahb_hwrite ahb_htrans* ahb_hsize* ahb_haddr*
                     ahb_hwdata* ahb_hrdata* ahb_hreadyout ahb_hresp}
  south Metal4 {after ahb_*} {irq}
  south Metal4 0.25 {mbist_*}
  south Metal4 0.26 {test_mode scan_en scan_in*}
  south Metal4 0.96 {scan_out*}
  north Metal4 0.97 {rst_n clk}
}
set tie_cells {sg13g2_tiehi/L_HI sg13g2_tielo/L_LO}

# scan
# The tiles' chains are joined in the netlist. The top's own flops form one
# chain on each clock.
set scan_flop sg13g2_sdfrbpq_1
set scan_enable_port scan_en
set scan_chains {4 clk 5 hclk}
set tile_chains {0 1 2 3}
set scan_in_port scan_in
set scan_out_port scan_out
set scan_column_width 100.0
set scan_buffer sg13g2_buf_4
set scan_fanout 8

# spare cells
# A cluster holds gates for small logic changes, a delay cell for a hold
# fix at an SRAM input and two scan flops, every input on a tie cell of its
# own, so that a change in metal only cuts a tie connection.
set spare_cells {
  inv sg13g2_inv_2 2  nand sg13g2_nand2_1 2  nor sg13g2_nor2_1 2  aoi sg13g2_a21oi_1 1  oai sg13g2_o21ai_1 1
  mux sg13g2_mux2_1 1  xor sg13g2_xor2_1 1  buf sg13g2_buf_4 1  delay sg13g2_dlygate4sd3_1 1  flop sg13g2_sdfrbpq_1 2
}
set spare_tie_low sg13g2_tielo/L_LO
set spare_tie_high sg13g2_tiehi/L_HI
set spare_tie_fanout 8
set spare_rows 3
set spare_gap_sites 4
set spare_area_step 20.0
set spare_macro_clearance 10.0

# Every cell is within 250 um of a cluster.
set spare_distance 250.0
set spare_margin 10.0
set spare_clocks {clk hclk}
set spare_keepout_ports {}
set spare_keepout_margin 10.0

# power grid
# The Metal1 rails reach the Metal5 straps through narrow Metal4 straps, as
# in the tile, because stacked vias from the rails straight up to TopMetal1
# do not pass the Metal5 straps (PDN-0179). The Metal5 straps also cross the
# SRAMs' upright Metal4 supply pins, and the tiles' Metal5 pins are joined
# from the TopMetal1 straps above them.
set power_net VDD
set ground_net VSS
set supply_pins {VDD {^VDD$ ^VDD!$ ^VDDARRAY!$} VSS {^VSS$ ^VSS!$}}
set rail_width 0.44
set grid_straps {
  Metal4 1.00 50.0 10.0
  Metal5 3.00 50.0 12.0
  TopMetal1 4.00 40.0 10.0
}
set grid_connects {{Metal1 Metal4} {Metal4 Metal5} {Metal5 TopMetal1}}
set grid_pin_layers TopMetal1
set macro_grids [list \
  sram RM_IHPSG13_.* {2.0 2.0 2.0 2.0} {Metal5 2.00 20.0 6.0} {{Metal4 Metal5} {Metal5 TopMetal1}} \
  tile qra_tile {0.0 0.0 0.0 0.0} {} {{Metal5 TopMetal1}}]

# placement
set place_density 0.60
set place_timing_driven 1
set place_routability_driven 0

# Ideal clocks at placement carry the planned insertion delay to the flops.
set clock_latency_estimate {clk 3.3 hclk 3.3}
set clock_gate_early 0.3

# repair
set repair_slew_margin 10
set repair_cap_margin 10
set repair_setup_margin 0.0

# clock tree
# The clock stage places the trunk and its taps itself. The tree builder
# adds the trees of the groups of the top's sinks and of hclk, balanced for
# skew alone, because the plan leaves no skew to spend on the data paths.
set port_buffer sg13g2_buf_4
set cts_buffers {sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
set cts_max_skew 0.10
set clock_trunk_buffer sg13g2_buf_16
set clock_trunk_spacing 400.0
set clock_trunk_offset 25.0
set clock_tap_buffer sg13g2_buf_16
set clock_tap_sizes {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set clock_delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_4 sg13g2_buf_1}
set clock_balance_tolerance 0.02
set clock_trim_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1
  sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_wire_layer Metal4

# Mean latency from a tile's clk pin to its flops at the slow corner, which
# the top's sinks are balanced against. The tile with its spare clusters
# reads 1.348 ns over 2,516 flops (1.23 ns before them).
set tile_clock_latency 1.35

# hold
# The SRAMs' inputs need about 1 ns of hold at the slow corner. They get a
# delay cell once ahead of each fan-out, and every end keeps 0.1 ns.
set sram_hold_cell sg13g2_dlygate4sd3_1
set hold_margin 0.10

# The SRAM inputs are padded on global routes to a wider margin than the
# rest, so that the balance and repairs that follow leave them above
# hold_margin, and no repair pads each branch in the channels.
set sram_hold_margin 0.20

# global route
set layer_rc {
  Metal1 8.54576E-03 1e-10
  Metal2 2.53519E-03 1.69121E-04
  Metal3 1.54329E-03 1.82832E-04
  Metal4 6.31424E-04 1.66454E-04
  Metal5 6.84051E-04 8.57431E-05
}
# The wires that cross the gap between the SRAM columns from channel to
# channel crowd Metal2 and Metal5 there. Metal5 has no pin to reach, so it
# keeps only 5% for the router, and Metal2 keeps half. With 0.55 and 0.15
# global routing left one to five edges in the gap one track over.
set grt_layer_adjustments {Metal2 0.50 Metal3 0.15 Metal4 0.15 Metal5 0.05}
set grt_congestion_iterations 100

# The global routes are the ones that detailed routing follows, so the clock
# is balanced once more on them.
set clock_balance_on_routes 1

# antennas
set antenna_diode sg13g2_antennanp
set antenna_margin 10
set block_diodes 1

# detailed route
set min_signal_layer Metal1
set droute_iterations 64

# Global routes still misjudge the top's trees by up to 0.1 ns, so the
# routed layout is extracted, and the drivers of the tiles' branch and of
# the groups are sized once more if any sink lies over 0.05 ns from the
# tile flops.
set clock_balance_on_extraction 1
set clock_trim_limit 0.05

# fill and extraction
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set capacitance_scale {slow 1.12 fast 0.88}
