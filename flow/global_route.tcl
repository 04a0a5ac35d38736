# Global route, timing repair on its wires and antenna repair

source [file join [file dirname [info script]] common.tcl]

read_libraries
read_db $build/7_cts.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_wire_values
set_dont_use $dont_use
foreach {layer resistance capacitance} $layer_rc {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}

# Each input gets a diode beside its port buffer. The top's wire to the pin
# is drawn after the tile's metal, and the diode guards the gate behind it.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $antenna_diode]
set diodes 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set load [lindex [$net getITerms] 0]
  set diode [odb::dbInst_create $block $diode_master input_diode_$diodes]
  [$diode findITerm A] connect $net
  $diode setLocation {*}[[$load getInst] getLocation]
  $diode setPlacementStatus PLACED
  incr diodes
}
puts "input diodes: $diodes"
detailed_placement

# route
foreach {layer adjustment} $grt_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $grt_congestion_iterations \
  -congestion_report_file $build/8_grt_congestion.rpt -verbose

# repair on the routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $repair_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# antennas
estimate_parasitics -global_routing
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_antennas
check_placement -verbose

estimate_parasitics -global_routing
report_wire_length -global_route -summary
report_stage 8_grt
save_stage 8_grt
