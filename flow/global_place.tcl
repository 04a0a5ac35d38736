# Global placement

source [file join [file dirname [info script]] common.tcl]

open_stage 4_gpl
set_placement_clocks

set options [list -density $place_density]
if {$place_timing_driven} {
  lappend options -timing_driven
}
if {$place_routability_driven} {
  lappend options -routability_driven
}
global_placement {*}$options

estimate_parasitics -placement
report_stage 4_gpl
save_stage 4_gpl
