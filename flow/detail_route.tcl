# Detailed route

source [file join [file dirname [info script]] common.tcl]

read_libraries
read_db $build/8_grt.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_wire_values
set_dont_use $dont_use

detailed_route -output_drc $build/9_route_drc.rpt \
  -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
  -droute_end_iter $droute_iterations -verbose 1
puts "router violations: [detailed_route_num_drvs]"
check_antennas -report_file $build/9_route_antenna.rpt
report_wire_length -detailed_route -summary
save_stage 9_route
