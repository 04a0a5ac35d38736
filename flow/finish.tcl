# Fill, final database and timing on extracted wires

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/clock_arrival.tcl

read_libraries
read_db $build/9_1_eco.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_wire_values

# clock trim
# The top reads the extraction that the ECO stage made of its layout. If a
# sink of the top lies too far from the tile flops, the tiles' root and the
# groups' drivers and delay cells are sized again, hold is repaired on the
# extracted wires, and the nets of every cell that this changes, adds or
# moves are routed anew.
if {[info exists clock_balance_on_extraction] && $clock_balance_on_extraction} {
  source $flow_dir/clock_balance.tcl
  proc refresh {} {}
  foreach corner [dict keys $capacitance_scale] {
    read_spef -corner $corner $build/9_1_eco_$corner.spef
  }
  puts [report_balance]
  if {[balance_error] > $clock_trim_limit} {
    set block [ord::get_db_block]
    set locations {}
    foreach inst [$block getInsts] {
      dict set locations [$inst getName] [$inst getLocation]
    }
    foreach {layer adjustment} $grt_layer_adjustments {
      set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -start_incremental
    set changed [size_drivers]
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    set nets {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {$inst ni $changed && [dict exists $locations $name] && [$inst getLocation] eq [dict get $locations $name]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net != "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set nets [$net getName] $net
        }
      }
    }
    dict for {name net} $nets {
      if {[$net getWire] != "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
      -droute_end_iter $droute_iterations -verbose 1
    puts "clock trim: [llength $changed] cells sized, [dict size $nets] nets routed again, router violations: [detailed_route_num_drvs]"
    puts [report_balance]
  }
}

# fill
# Only plain fill cells: the kit's decap cells break rule M1.b.
filler_placement $fill_cells
global_connect
check_placement -verbose
foreach net [list $power_net $ground_net] {
  check_power_grid -net $net
}

# The database is written ahead of extraction, which drops the router's patches.
save_stage 10_final
write_sdc $build/10_final.sdc

# parasitics
# The kit's extraction rules are nominal. The slow corner takes 12% more
# capacitance and the fast one 12% less, the spread of the kit's other rules.
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/10_final.spef
set channel [open $build/10_final.spef]
set spef [read $channel]
close $channel
foreach {corner scale} $capacitance_scale {
  set file $build/10_final_$corner.spef
  set channel [open $file w]
  puts -nonewline $channel [regsub {\*C_UNIT 1 PF} $spef "*C_UNIT $scale PF"]
  close $channel
  read_spef -corner $corner $file
}

# reports
set file $build/10_final.rpt
report_design_area > $file
set channel [open $file a]
foreach {corner side} {slow max fast min} {
  set path [lindex [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack] 0]
  puts $channel [format "worst %s slack at %s: %.3f ns" $side $corner [get_property $path slack]]
}

# A lockup latch that borrows time reads zero slack, so the flops are given on their own.
set path [lindex [find_timing_paths -path_delay max -scenes slow -sort_by_slack \
  -to [all_registers -edge_triggered -data_pins]] 0]
puts $channel [format "worst max slack at slow to edge-triggered registers: %.3f ns" [get_property $path slack]]
close $channel
report_tns -max -digits 3 >> $file
report_tns -min -digits 3 >> $file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
set channel [open $file a]
puts $channel [clock_arrival_lines]
close $channel
if {[info exists clock_balance_on_extraction] && $clock_balance_on_extraction} {
  set channel [open $file a]
  puts $channel [report_balance]
  close $channel
}
report_clock_skew >> $file
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 3 >> $file
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 3 \
  -to [all_registers -edge_triggered -data_pins] >> $file
report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 3 >> $file
puts [exec cat $file]
