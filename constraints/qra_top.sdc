# QR array top-level constraints

# Modes
# Sign-off names the mode in SIGNOFF_MODE (func or shift). Without it we are
# in the flow, which times the functional clocks with scan_en and test_mode
# left free, so that shift paths get hold repair too.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}
if {$mode ni {func shift flow}} {
    error "qra_top.sdc: unknown mode $mode"
}

# Clocks
if {$mode eq "shift"} {
    create_clock -name clk -period 40.0 [get_ports clk]
    create_clock -name hclk -period 40.0 [get_ports hclk]
} else {
    create_clock -name clk -period 7.5 [get_ports clk]
    create_clock -name hclk -period 15.0 [get_ports hclk]
}
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
if {$mode eq "func"} {
    # The chip ties scan_en and test_mode low in functional use.
    set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$mode eq "shift"} {
    # Shift holds scan_en and test_mode high: every clock gate is open, the flops take scan data and the resets come from their ports.
    set_case_analysis 1 [get_ports {scan_en test_mode}]
}
if {$mode eq "flow"} {
    # The flow times the functional reset paths. test_mode only changes between
    # test sessions, and with it high the reset bypass would time rst_n
    # straight to the STATUS read data.
    set_case_analysis 0 [get_ports test_mode]
}
if {$mode eq "shift"} {
    # The tester holds both resets inactive while it shifts.
    set_case_analysis 1 [get_ports {rst_n hresetn}]
}

# Drivers and loads
if {!([info exists ::skip_drivers] && $::skip_drivers)} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]

# Factor rows
set factor_in [get_ports {factor_valid factor_data[*]}]
set_input_delay {*}$clk_outside -max 3.0 $factor_in
set_input_delay {*}$clk_outside -min 0.1 $factor_in
set_output_delay {*}$clk_outside -max 3.0 [get_ports factor_ready]
set_output_delay {*}$clk_outside -min 0.0 [get_ports factor_ready]

# Prior rows
set prior_out [get_ports {prior_valid prior_data[*]}]
set_input_delay {*}$clk_outside -max 3.4 [get_ports prior_ready]
set_input_delay {*}$clk_outside -min 0.1 [get_ports prior_ready]
set_output_delay {*}$clk_outside -max 3.4 $prior_out
set_output_delay {*}$clk_outside -min 0.0 $prior_out

# AHB-Lite
# hresetn is deasserted on an hclk edge by the fabric and is timed for
# recovery and removal like the other AHB inputs.
set ahb_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready hresetn}]
set ahb_out [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$hclk_outside -max 6.8 $ahb_in
set_input_delay {*}$hclk_outside -min 0.1 $ahb_in
set_output_delay {*}$hclk_outside -max 6.8 $ahb_out
set_output_delay {*}$hclk_outside -min 0.0 $ahb_out

# Interrupt
# irq is a level from a flop on hclk, read by the chip's interrupt
# controller on hclk, so it gets the AHB outputs' budget.
set_output_delay {*}$hclk_outside -max 6.8 [get_ports irq]
set_output_delay {*}$hclk_outside -min 0.0 [get_ports irq]

# Compute reset
# rst_n asserts at any time and is taken into each domain by a reset
# synchronizer, so it has no clock of its own. It is bounded to one clk
# period, which lets every synchronizer see the assertion within a cycle, and
# its hold check is dropped because the synchronizers settle the deassertion.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 7.5
set_false_path -hold -from [get_ports rst_n]

# Crossings
# clk and hclk are asynchronous. Every path between them ends in a two-flop
# synchronizer, or is a word held stable and sampled under a synchronized
# toggle or level at least two edges later. The bound of one clk period keeps
# the bits of such a word within one sampling edge of each other; hold is
# meaningless between the two clocks.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] 7.5
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] 7.5
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# hresetn also reaches the compute domain, through the start reset
# synchronizer, whose copy start_held masks the start requests. Its bound
# counts from the hclk edge that releases it: the fabric's 6.8 ns and 5.0 ns
# on chip up to the synchronizer. start_held must see hresetn less than a clk
# period, less two setup windows, after the start toggle that hresetn clears
# has reached its synchronizer, and 5.0 ns with the synchronizer's
# reset-to-output delay stays under that whatever the toggle's own path.
set_max_delay -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk] 11.8

# Scan and test
# Chains 0 to 4 shift on clk and chain 5 on hclk. The tester's budget is a
# fifth of the period each way, which leaves the long routes from the south
# edge to the tile row the rest.
set clk_period [get_property [get_clocks clk] period]
set hclk_period [get_property [get_clocks hclk] period]
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$clk_outside -max [expr {0.2 * $clk_period}] $test_controls
set_input_delay {*}$clk_outside -min 0.1 $test_controls
set_input_delay {*}$hclk_outside -max [expr {0.2 * $hclk_period}] $test_controls -add_delay
set_input_delay {*}$hclk_outside -min 0.1 $test_controls -add_delay
set_input_delay {*}$clk_outside -max [expr {0.2 * $clk_period}] [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set_input_delay {*}$clk_outside -min 0.1 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set_output_delay {*}$clk_outside -max [expr {0.2 * $clk_period}] [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_output_delay {*}$clk_outside -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_input_delay {*}$hclk_outside -max [expr {0.2 * $hclk_period}] [get_ports {scan_in[5]}]
set_input_delay {*}$hclk_outside -min 0.1 [get_ports {scan_in[5]}]
set_output_delay {*}$hclk_outside -max [expr {0.2 * $hclk_period}] [get_ports {scan_out[5]}]
set_output_delay {*}$hclk_outside -min 0.0 [get_ports {scan_out[5]}]

# Memory BIST
# mbist_start is a level from the chip's test controller and passes a
# two-flop synchronizer, and mbist_done and mbist_fail are levels that a
# tester polls. They are timed like the other test controls, so that the
# synchronizer's first stage and the pins' flops have a defined budget.
set mbist_in [get_ports mbist_start]
set mbist_out [get_ports {mbist_done mbist_fail}]
set_input_delay {*}$clk_outside -max [expr {0.2 * $clk_period}] $mbist_in
set_input_delay {*}$clk_outside -min 0.1 $mbist_in
set_output_delay {*}$clk_outside -max [expr {0.2 * $clk_period}] $mbist_out
set_output_delay {*}$clk_outside -min 0.0 $mbist_out
