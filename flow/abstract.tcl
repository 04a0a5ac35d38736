# Abstract and timing views of a routed level, for the level above
#
# Each view is written in a session of its own (VIEW abstract, slow, typ or
# fast), because with several corners loaded every timing view takes the
# slow clock-to-output. VIEW_STAGE names the database, 10_final by default.

source [file join [file dirname [info script]] common.tcl]

set view [expr {[info exists ::env(VIEW)] ? $::env(VIEW) : "abstract"}]
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "10_final"}]
file mkdir $build/views

if {$view eq "abstract"} {
  read_db $build/$stage.odb

  # A port on a clock net is a clock pin in the view, so that the level
  # above treats it as a sink of its tree. Only this session changes.
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] getSigType] eq "CLOCK"} {
      $bterm setSigType CLOCK
    }
  }
  write_abstract_lef -bloat_occupied_layers $build/views/$level.lef
} else {
  # Each corner is timed on its own extraction, the typical one on the
  # nominal wires.
  set corner_files {
    slow {sg13g2_stdcell_slow_1p08V_125C.lib _slow}
    typ {sg13g2_stdcell_typ_1p20V_25C.lib {}}
    fast {sg13g2_stdcell_fast_1p32V_m40C.lib _fast}
  }
  lassign [dict get $corner_files $view] liberty suffix
  read_liberty $kit_dir/sg13g2_stdcell/lib/$liberty

  # Macros at the same corner, or their clock pins and every port path
  # through them drop out of the view. The settings name only their slow and
  # fast libraries, and the typical ones lie beside the slow ones.
  if {$view eq "typ"} {
    set macro_files [lmap file [dict get $macro_libs slow] {
      string map {_slow_1p08V_125C.lib _typ_1p20V_25C.lib _slow.lib _typ.lib} $file
    }]
  } else {
    set macro_files [dict get $macro_libs $view]
  }
  foreach file $macro_files {
    read_liberty $file
  }
  read_db $build/$stage.odb

  # The driving cell would be counted into every arc of the view.
  set ::skip_drivers 1
  set ::clock_tree_built 1
  read_sdc $sdc_file
  read_spef $build/$stage$suffix.spef

  write_timing_model -library_name ${level}_$view -cell_name $level $build/views/${level}_$view.lib
}
