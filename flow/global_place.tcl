# Global placement

source [file join [file dirname [info script]] common.tcl]

open_stage 4_gpl
set_placement_clocks

# return path groups
if {[info exists return_stages]} {
  set block [ord::get_db_block]
  foreach flop [flop_insts] {
    set name [string map {\\ {}} [$flop getName]]
    foreach {stage pattern} $return_stages {
      if {[regexp $pattern $name]} {
        [$block findGroup return_$stage] addInst $flop
      }
    }
  }
  foreach {stage pattern} $return_stages {
    puts "group return_$stage: [llength [[$block findGroup return_$stage] getInsts]] flops"
  }
}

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
