# Abstract and timing view of a placed level, for the level above
#
# Each corner's view is written in a session of its own (VIEW_CORNER slow,
# typ or fast), because with several corners loaded every view takes the
# slow clock-to-output. VIEW_STAGE names the database, 6_place by default.

source [file join [file dirname [info script]] common.tcl]

set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "slow"}]
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "6_place"}]
set corner_files {
  slow sg13g2_stdcell_slow_1p08V_125C.lib
  typ sg13g2_stdcell_typ_1p20V_25C.lib
  fast sg13g2_stdcell_fast_1p32V_m40C.lib
}
read_liberty $kit_dir/sg13g2_stdcell/lib/[dict get $corner_files $corner]
read_db $build/$stage.odb

# The driving cell would be counted into every arc of the view.
set ::skip_drivers 1
read_sdc $sdc_file
set_wire_values
set_placement_clocks
estimate_parasitics -placement

file mkdir $build/views
write_timing_model -library_name ${level}_$corner -cell_name $level $build/views/${level}_$corner.lib
write_abstract_lef -bloat_occupied_layers $build/views/$level.lef
