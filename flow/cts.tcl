# Clock tree, then timing repair against it

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/clock_arrival.tcl

read_libraries
read_db $build/6_place.odb
read_sdc $sdc_file
set_wire_values
set_dont_use $dont_use

# Every port gets a buffer of its own, so that the neighbour at each pin
# meets one known cell of the tile.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
detailed_placement

# tree
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew
estimate_parasitics -placement

# The tree builder can leave a gate with a few flops driving them itself.
# Such a gate gets a buffer, so that every gated net has a tree of its own.
set mended 0
foreach inst [get_cells *] {
  if {![get_property [get_lib_cells -of_objects $inst] is_clock_gate]} {
    continue
  }
  set net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
  if {[llength [get_pins -of_objects $net -filter "is_register_clock"]] > 0} {
    set_dont_touch [insert_buffer -buffer_cell $cts_leaf_buffer -net $net \
      -buffer_name gated_clock_buffer -net_name gated_clock]
    incr mended
  }
}
puts "gated nets given a buffer: $mended"

# latency floor
# The tree comes out as short as it can. Buffers at its root bring the
# earliest flop up to the floor, so that every flop lies in the window that
# the top plans for.
set root_buffers 0
while 1 {
  estimate_parasitics -placement
  set arrivals [flop_arrivals slow]
  lassign [arrival_range $arrivals [dict keys $arrivals]] first last
  if {$first >= $clock_latency_floor || $root_buffers >= 4} {
    break
  }
  set root_net [get_nets -of_objects [get_ports clk]]
  set_dont_touch [insert_buffer -buffer_cell $clock_root_delay -net $root_net \
    -buffer_name clock_root_delay -net_name clock_root]
  incr root_buffers
}
puts [format "root delay buffers: %d, flops at %.3f to %.3f ns" $root_buffers $first $last]

# stream flops
# Abutted tiles meet hold only if no in_* flop is clocked after an out_*
# flop. The out_* flops that the tree clocks too early at either corner get
# a buffer ahead of their clock pins, one leaf net at a time, which delays
# them by about 0.1 ns at the slow corner.
lassign [stream_flops] input_flops output_flops
set early_pins {}
foreach corner {slow fast} {
  set arrivals [flop_arrivals $corner]
  set input_last [dict get $arrivals [lindex [by_arrival $arrivals $input_flops] end]]
  foreach name $output_flops {
    if {[dict get $arrivals $name] < $input_last + $stream_clock_margin} {
      set pin [get_pins -of_objects [get_cells $name] -filter "is_register_clock"]
      dict set early_pins [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin] $pin
    }
  }
}
set delayed 0
dict for {net pins} $early_pins {
  incr delayed [dict size $pins]
  set_dont_touch [insert_buffer -buffer_cell $stream_clock_delay -load_pins [dict values $pins] \
    -buffer_name stream_clock_delay -net_name stream_clock]
}
puts "out_* flops delayed: $delayed on [dict size $early_pins] leaf nets"
detailed_placement

# Port budgets follow the tree from here on.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
puts [clock_arrival_lines]

# repair
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $repair_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts [clock_arrival_lines]
report_clock_skew
report_worst_slack -min -digits 3
report_stage 7_cts
save_stage 7_cts
