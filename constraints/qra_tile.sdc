# QR array tile constraints

# Modes
# Sign-off names the mode in SIGNOFF_MODE (func or shift). Without it we are
# in the flow, which times the functional clock with scan_en and test_mode
# left free, so that shift paths get hold repair too.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}
if {$mode ni {func shift flow}} {
    error "qra_tile.sdc: unknown mode $mode"
}
set period [expr {$mode eq "shift" ? 40.0 : 7.5}]

# Clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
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
    # Shift holds scan_en and test_mode high: every clock gate is open and the flops take scan data.
    set_case_analysis 1 [get_ports {scan_en test_mode}]
}
if {$mode eq "flow"} {
    # test_mode only changes between test sessions, so the flow leaves its paths untimed.
    set_false_path -from [get_ports test_mode]
}

# Drivers and loads
# The timing views of the tile are written with skip_drivers set, because
# the driving cell would be counted into every arc of the view.
if {!([info exists ::skip_drivers] && $::skip_drivers)} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Stream
# Tile k's out_* flops drive tile k + 1's in_* flops through one buffer and
# 10 um of wire. From the slow and fast Liberty (scan flop, buf_4, 0.15 ns
# clock slew), the flop and buffer take 0.50 ns at the slow corner and
# 0.22 ns at the fast one.
#   out_* may take 1.5 ns after the mean clock arrival: 0.52 ns with the late
#   derate, up to 0.4 ns for an out_* flop clocked late in the tile, and room
#   for wire and repair. Output delay 7.5 - 1.5 = 6.0 ns.
#   in_* then arrives 1.5 ns + 0.1 ns of tile pin skew + 0.03 ns of derate on
#   the top branches the two pins do not share (2 x 5% of 0.3 ns), so 1.7 ns.
#   out_* must hold for at least 0.20 ns (0.22 ns with the early derate).
#   in_* minimum: 0.20 - 0.10 - 0.02 (2 x 5% of 0.15 ns at the fast corner)
#   = 0.08 ns.
# The same numbers hold in shift, where the period only grows.
set stream_in [get_ports {in_valid in_data[*] in_first in_last in_kind[*]}]
set stream_out [get_ports {out_valid out_data[*] out_first out_last out_kind[*]}]
set_input_delay {*}$outside -max 1.70 $stream_in
set_input_delay {*}$outside -min 0.08 $stream_in
set_output_delay {*}$outside -max 6.00 $stream_out
set_output_delay {*}$outside -min -0.20 $stream_out

# Reset
# rst_n comes from the reset synchronizer of the top and is timed for
# recovery and removal. 2.5 ns covers its route along the row of tiles.
set_input_delay {*}$outside -max 2.50 [get_ports rst_n]
set_input_delay {*}$outside -min 0.20 [get_ports rst_n]

# Scan and test
# Each chain leaves the tile through a lockup latch that is open while clk is
# low, so scan_out changes after the falling edge, and scan_in is launched by
# the falling edge of the neighbour. The latch takes 0.40 ns from its enable
# and 0.57 ns from D to Q at the slow corner, 0.18 ns at the fast one.
#   scan_in arrives 0.8 ns after the falling edge: 0.42 ns of latch with the
#   late derate, a port buffer, 0.1 ns of pin skew and 0.03 ns of top derate.
#   Its minimum is 0.18 x 0.95 - 0.10 - 0.02, so 0.05 ns.
#   scan_out leaves 1.1 ns before the rising edge, for the neighbour's latch
#   (0.60 ns), the setup of its first scan flop (0.30 ns) and pin skew.
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max 2.50 $test_controls
set_input_delay {*}$outside -min 0.20 $test_controls
set_input_delay {*}$outside -clock_fall -max 0.80 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -clock_fall -min 0.05 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 1.10 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.00 [get_ports {scan_out[*]}]
if {$mode eq "flow"} {
    # Until the chains are stitched, scan_in runs through both lockup latches straight to scan_out, a path
    # that the stitch cuts. Its setup check is dropped so that repair leaves the latches' nets alone.
    set_false_path -setup -from [get_ports {scan_in[*]}] -to [get_ports {scan_out[*]}]
}
