# Layout settings of the tile

# libraries
set macro_lefs {}
set macro_libs {slow {} fast {}}
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}

# routing
set signal_layers Metal2-Metal4
set clock_layers Metal2-Metal4
set max_signal_layer Metal4
set max_supply_layer Metal5

# Resistance and capacitance of each routing layer per micron, fitted to
# extraction with the kit's rules, for estimates on global routes. The fit
# gives Metal1 no capacitance of its own.
set layer_rc {
  Metal1 8.54576E-03 1e-10
  Metal2 2.53519E-03 1.69121E-04
  Metal3 1.54329E-03 1.82832E-04
  Metal4 6.31424E-04 1.66454E-04
  Metal5 6.84051E-04 8.57431E-05
}

# floorplan
# The core is sized from the cell area with every flop counted as a scan
# flop, plus room for the clock tree and hold cells.
set core_utilization 0.60
set core_aspect 2.0
set core_allowance 0.10
set core_margin {3.78 3.78 4.80 4.80}
set core_size {480.96 963.90}
set site CoreSite
set place_macros 0
set track_pitch {Metal1 {0.48 0.42} Metal2 {0.48 0.42} Metal3 {0.48 0.42} Metal4 {0.48 0.42} Metal5 {0.48 0.42}}

# pins
# Each group stands as a column centred at the given fraction of its edge.
# The west and east groups list their ports in the same order, so each out_
# pin leaves at the height of its in_ pin and any tile fits any slot.
set pin_pitch 1.68
set pin_groups {
  west  Metal3 0.5 {in_valid in_first in_last in_kind* in_data* scan_in*}
  east  Metal3 0.5 {out_valid out_first out_last out_kind* out_data* scan_out*}
  north Metal4 0.5 {test_mode scan_en clk rst_n}
}
set tie_cells {sg13g2_tiehi/L_HI sg13g2_tielo/L_LO}

# scan
set scan_flop sg13g2_sdfrbpq_1
set scan_enable_port scan_en
set scan_chains {0 clk 1 clk 2 clk 3 clk}
set tile_chains {}
set scan_in_port scan_in
set scan_out_port scan_out
set scan_column_width 20.0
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

# Every cell is within 150 um of a cluster. The pass that places them aims
# 10 um closer, for the cells that the tree and repair add later. Clusters
# keep clear of the stream ports and their flops.
set spare_distance 150.0
set spare_margin 10.0
set spare_clocks {clk}
set spare_keepout_ports {in_* out_*}
set spare_keepout_margin 10.0

# power grid
set power_net VDD
set ground_net VSS
set supply_pins {VDD {^VDD$} VSS {^VSS$}}
set rail_width 0.44
set grid_straps {
  Metal4 1.00 50.0 10.0
  Metal5 3.00 50.0 12.0
}
set grid_connects {{Metal1 Metal4} {Metal4 Metal5}}
set grid_pin_layers Metal5
set macro_grids {}

# placement
set place_density 0.65
set place_timing_driven 1
set place_routability_driven 0

# Ideal clocks at placement carry the middle of the planned latency from the
# tile's clock pin to its flops. The clock gates' own pins come earlier, by
# about the two buffer levels between a gate and its flops.
set clock_latency_estimate {clk 1.3}
set clock_gate_early 0.3

# repair
set repair_slew_margin 10
set repair_cap_margin 10
set repair_setup_margin 0.0
set hold_margin 0.05

# port buffers
set port_buffer sg13g2_buf_4

# clock tree
# Liberty limits every pin to a fanout of 8, the tree's leaves included.
set cts_buffers {sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_leaf_buffer sg13g2_buf_4
set cts_cluster_size 8

# Without a bound the tree builder spends skew on the data paths.
set cts_max_skew 0.15

# The top plans for 1.1 to 1.5 ns from the tile's clk pin to its flops at the
# slow corner. The floor applies to estimates on the placement, which run
# about 0.14 ns above the extracted tree, so it stands for about 1.16 ns on
# the routed tile.
set clock_latency_floor 1.30
set clock_root_delay sg13g2_buf_4
set stream_clock_margin 0.03
set stream_clock_delay sg13g2_buf_8

# global route
# Metal2 is kept emptier, because the pins on Metal1 are reached through it.
set grt_layer_adjustments {Metal2 0.65 Metal3 0.15 Metal4 0.15}
set grt_congestion_iterations 100

# antennas
set antenna_diode sg13g2_antennanp
set antenna_margin 10

# detailed route
# Cell pins are reached on Metal1, so the router may use it too.
set min_signal_layer Metal1
set droute_iterations 64

# fill and extraction
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set capacitance_scale {slow 1.12 fast 0.88}
