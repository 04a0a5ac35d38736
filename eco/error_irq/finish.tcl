# Final database of the ECO level: parasitics, constraints and reports

source [file join [file dirname [info script]] .. .. flow common.tcl]
source $flow_dir/clock_arrival.tcl

read_libraries
read_db $build/9_2_spare_eco.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_wire_values

save_stage 10_final
write_sdc $build/10_final.sdc

# parasitics
# As in the top's final stage: nominal extraction, 12% more capacitance at
# the slow corner and 12% less at the fast one.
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
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 3 >> $file
report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 3 >> $file
report_checks -path_delay max -scenes slow -to [get_ports {irq ahb_hrdata[3]}] -digits 3 >> $file
puts [exec cat $file]
