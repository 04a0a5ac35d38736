# Reading the levels for the project's own timing checks, one corner a session

set project_dir [file dirname [file dirname [file normalize [info script]]]]
if {[info exists ::env(BUILD_ROOT)]} {
  set build_root [file normalize $::env(BUILD_ROOT)]
} else {
  set build_root $project_dir/build
}
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# TOP_LEVEL names the top's build folder (qra_top by default) and TOP_SDC
# its constraints.
set top_level [expr {[info exists ::env(TOP_LEVEL)] ? $::env(TOP_LEVEL) : "qra_top"}]
set top_sdc [file join $project_dir \
  [expr {[info exists ::env(TOP_SDC)] ? $::env(TOP_SDC) : "constraints/qra_top.sdc"}]]
set checks_dir [expr {[info exists ::env(CHECKS_DIR)] ? [file join $project_dir $::env(CHECKS_DIR)] : "$build_root/own_checks"}]

proc module_of {level} {
  return [expr {$level eq $::top_level ? "qra_top" : $level}]
}

set flow_stages {10_final 9_1_eco 9_route 8_grt 7_cts 6_place 5_stitch 4_gpl 3_pdn 2_scan 1_floorplan}
set sram_master RM_IHPSG13_1P_256x32_c2_bm_bist
set corner_libs [dict create \
  slow [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit_dir/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib] \
  fast [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $kit_dir/sg13g2_sram/lib/${sram_master}_fast_1p32V_m55C.lib]]

proc newest_stage {level {extension v}} {
  foreach stage $::flow_stages {
    if {[file exists $::build_root/$level/$stage.$extension]} {
      return $stage
    }
  }
  return ""
}

# Netlist and parasitics of a level at one corner. The sign-off run's export
# is taken while it is no older than the level's final DEF, otherwise the
# newest stage of the flow. spef is empty where the stage has none.
proc level_layout {level corner} {
  set run $::build_root/signoff/$level
  set final_def $::build_root/$level/10_final.def
  set spef [lindex [lsort [glob -nocomplain $run/parasitics/${corner}_*.spef]] 0]
  if {[file exists $run/layout/final.v] && $spef ne "" &&
      (![file exists $final_def] || [file mtime $run/layout/final.v] >= [file mtime $final_def])} {
    return [dict create netlist $run/layout/final.v spef $spef stage 10_final origin "sign-off run"]
  }
  set stage [newest_stage $level]
  if {$stage eq ""} {
    error "$level has no netlist in $::build_root/$level"
  }
  set spef $::build_root/$level/${stage}_$corner.spef
  if {![file exists $spef]} {
    set spef ""
  }
  return [dict create netlist $::build_root/$level/$stage.v spef $spef stage $stage origin "flow $stage"]
}

proc read_corner_libs {corner {extra {}}} {
  foreach file [concat [dict get $::corner_libs $corner] $extra] {
    if {![file exists $file]} {
      error "missing Liberty $file"
    }
    read_liberty $file
  }
}

# Constraints as sign-off reads them, with the tree built
proc read_mode_sdc {level mode} {
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  read_sdc [expr {$level eq $::top_level ? $::top_sdc : "$::project_dir/constraints/$level.sdc"}]
}

# The top with each tile's netlist under its instance. Parasitics that are
# missing are listed in ::missing_parasitics. The timer does not join a
# tile's extraction of its port nets to the top's, so the stretch inside a
# tile from each pin to its port buffer goes without wire (about 1 fF on the
# stream pins, 25 fF on rst_n and scan_out).
proc read_flat {corner mode} {
  set ::missing_parasitics {}
  set tile [level_layout qra_tile $corner]
  set top [level_layout $::top_level $corner]
  read_corner_libs $corner
  read_verilog [dict get $tile netlist]
  read_verilog [dict get $top netlist]
  link_design qra_top
  read_mode_sdc $::top_level $mode

  set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name == qra_tile" *] {get_full_name $cell}]]
  if {[llength $tiles] == 0} {
    error "the top netlist [dict get $top netlist] holds no qra_tile"
  }
  if {[dict get $tile spef] eq ""} {
    lappend ::missing_parasitics "qra_tile ([dict get $tile origin])"
  } else {
    foreach name $tiles {
      read_spef -path $name [dict get $tile spef]
    }
  }
  if {[dict get $top spef] eq ""} {
    lappend ::missing_parasitics "$::top_level ([dict get $top origin])"
  } else {
    read_spef [dict get $top spef]
  }
  return [dict create tile $tile top $top tiles $tiles]
}

# One level alone, as it was laid out
proc read_level {level corner mode {extra_libs {}}} {
  set ::missing_parasitics {}
  set layout [level_layout $level $corner]
  read_corner_libs $corner $extra_libs
  read_verilog [dict get $layout netlist]
  link_design [module_of $level]
  read_mode_sdc $level $mode
  if {[dict get $layout spef] eq ""} {
    lappend ::missing_parasitics "$level ([dict get $layout origin])"
  } else {
    read_spef [dict get $layout spef]
  }
  return $layout
}

proc unannotated_drivers {} {
  with_output_to_variable text {report_parasitic_annotation}
  if {[regexp {Found (\d+) unannotated drivers} $text -> count]} {
    return $count
  }
  return 0
}

# Worst slack and total negative slack of one check type, as numbers
proc slack_summary {side} {
  with_output_to_variable text {report_worst_slack -$side -digits 4}
  if {![regexp {worst slack \w+ (\S+)} $text -> worst]} {
    error "no worst slack in: $text"
  }
  with_output_to_variable text {report_tns -$side -digits 4}
  if {![regexp {tns \w+ (\S+)} $text -> total]} {
    error "no total negative slack in: $text"
  }
  set endpoints {}
  foreach path [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 3 -endpoint_path_count 1] {
    lappend endpoints [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  set endpoints [lrange [lsort -real -index 1 $endpoints] 0 2]
  return [dict create worst $worst total $total endpoints $endpoints]
}

# A session is the same tool run again on the calling script, with the
# settings in the environment. It hands back a Tcl dict in a result file.
proc run_session {script name settings} {
  set log $::work/$name.log
  set result $::work/$name.result
  file delete $result
  set saved {}
  dict for {variable value} $settings {
    dict set saved $variable [expr {[info exists ::env($variable)] ? $::env($variable) : ""}]
    set ::env($variable) $value
  }
  set ::env(SESSION_RESULT) $result
  set status [catch {exec [info nameofexecutable] -no_init -no_splash -threads $::threads -exit $script >& $log}]
  dict for {variable value} $saved {
    if {$value eq ""} {
      unset ::env($variable)
    } else {
      set ::env($variable) $value
    }
  }
  unset ::env(SESSION_RESULT)
  if {![file exists $result]} {
    set channel [open $log]
    set text [read $channel]
    close $channel
    if {![regexp -line {^Error: (?:[^,]*, \d+ )?(.*)$} $text -> reason]} {
      set reason "exit status $status"
    }
    error "$reason (log $log)"
  }
  set channel [open $result]
  set data [read $channel]
  close $channel
  return $data
}

proc unique {items} {
  set seen {}
  foreach item $items {
    dict set seen $item 1
  }
  return [dict keys $seen]
}

# The reason a session gave, without its log's name
proc reason {message} {
  return [regsub {\s*\(log [^()]*\)$} $message ""]
}

proc write_result {data} {
  set channel [open $::env(SESSION_RESULT) w]
  puts $channel $data
  close $channel
}
