# Utilization of each level at its outline, and the channels between the tiles
#
# Run from the project's root, for example
#   openroad -no_init -no_splash -threads 4 -exit scripts/utilization_check.tcl
# LEVELS (qra_tile and TOP_LEVEL by default) names the levels. Each is read
# from the DEF of its newest stage, which must be placed. Cell area leaves out
# fill, taps and decap. At the top, SRAMs and tile outlines count as taken.

source [file join [file dirname [file normalize [info script]]] flat_design.tcl]
set work $checks_dir/utilization_check
set levels [expr {[info exists ::env(LEVELS)] ? $::env(LEVELS) : "qra_tile $top_level"}]

set targets {qra_tile 0.60 qra_top 0.52}
set tolerance 0.05
set channel_limit 15.0
set placed_stages [lrange $flow_stages 0 [lsearch $flow_stages 6_place]]

# session
if {[info exists ::env(AREA_SESSION)]} {
  set level $::env(AREA_SESSION)
  set stage [newest_stage $level def]
  set def $build_root/$level/$stage.def
  if {$stage eq ""} {
    error "$level has no DEF in $build_root/$level"
  }
  read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
  read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  if {[module_of $level] eq "qra_top"} {
    read_lef $kit_dir/sg13g2_sram/lef/$sram_master.lef
    read_lef $build_root/qra_tile/views/qra_tile.lef
  }
  read_def $def

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set areas {cells 0.0 srams 0.0 tiles 0.0}
  set counts {cells 0 srams 0 tiles 0}
  set tiles {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match *fill* $name] || [string match *decap* $name]} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {![$master isBlock]} {
      set kind cells
    } elseif {$name eq $sram_master} {
      set kind srams
    } else {
      set kind tiles
      set box [$inst getBBox]
      lappend tiles [list [string map {\\ ""} [$inst getName]] [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
    }
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
    dict incr counts $kind
  }

  set channels {}
  set tiles [lsort -real -index 1 $tiles]
  for {set index 1} {$index < [llength $tiles]} {incr index} {
    set west [lindex $tiles [expr {$index - 1}]]
    set east [lindex $tiles $index]
    lappend channels [list "[lindex $west 0] to [lindex $east 0]" [expr {[lindex $east 1] - [lindex $west 2]}]]
  }
  write_result [dict create stage $stage core $core_area areas $areas counts $counts channels $channels \
    core_size [list [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]]
  exit 0
}

file mkdir $work
set failures {}
foreach level $levels {
  if {[catch {run_session [info script] $level [dict create AREA_SESSION $level]} result]} {
    puts $result
    lappend failures "$level could not be read: [reason $result]"
    continue
  }
  set stage [dict get $result stage]
  if {$stage ni $placed_stages} {
    lappend failures "$level is not placed (stage $stage)"
  }
  set areas [dict get $result areas]
  set counts [dict get $result counts]
  set taken [expr {[dict get $areas cells] + [dict get $areas srams] + [dict get $areas tiles]}]
  set utilization [expr {$taken / [dict get $result core]}]
  set target [dict get $targets [module_of $level]]
  puts [format "%s at %s: core %.1f x %.1f um (%.0f um2)" $level $stage {*}[dict get $result core_size] [dict get $result core]]
  puts [format "  %d cells %.0f um2, %d SRAMs %.0f um2, %d tile outlines %.0f um2" \
    [dict get $counts cells] [dict get $areas cells] [dict get $counts srams] [dict get $areas srams] \
    [dict get $counts tiles] [dict get $areas tiles]]
  set message [format "%s utilization %.1f%%, target %.0f%% within %.0f points" $level [expr {100 * $utilization}] \
    [expr {100 * $target}] [expr {100 * $tolerance}]]
  puts "  $message"
  if {abs($utilization - $target) > $tolerance} {
    lappend failures $message
  }

  if {[module_of $level] eq "qra_top"} {
    set channels [dict get $result channels]
    if {[llength $channels] == 0} {
      lappend failures "no channel between tiles found"
      continue
    }
    foreach channel $channels {
      puts [format "  channel %s %.2f um" {*}$channel]
    }
    set widths [lmap channel $channels {lindex $channel 1}]
    set widest [tcl::mathfunc::max {*}$widths]
    if {$widest > $channel_limit || [tcl::mathfunc::min {*}$widths] < 0} {
      lappend failures [format "channels between tiles %.2f to %.2f um, limit %.0f" \
        [tcl::mathfunc::min {*}$widths] $widest $channel_limit]
    }
  }
}

puts "logs in $work"
if {[llength $failures] > 0} {
  puts "utilization_check: FAIL [join [unique $failures] {; }]"
  exit 1
}
puts "utilization_check: PASS"
exit 0
