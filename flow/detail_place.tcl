# Repair, detailed placement and a first timing repair

source [file join [file dirname [info script]] common.tcl]

open_stage 6_place
set_placement_clocks

estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $repair_setup_margin
detailed_placement
check_placement -verbose

foreach net [list $power_net $ground_net] {
  check_power_grid -net $net
}

estimate_parasitics -placement
report_stage 6_place
save_stage 6_place
