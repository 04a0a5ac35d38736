# Repair of the routed layout on its extracted parasitics

source [file join [file dirname [info script]] common.tcl]

read_libraries
read_db $build/9_route.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_wire_values
set_dont_use $dont_use
set block [ord::get_db_block]

# The kit's extraction rules are nominal, so each corner gets its own
# capacitance scale, as in the final stage.
proc read_extraction {} {
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef $::build/9_1_eco.spef
  set channel [open $::build/9_1_eco.spef]
  set spef [read $channel]
  close $channel
  foreach {corner scale} $::capacitance_scale {
    set file $::build/9_1_eco_$corner.spef
    set channel [open $file w]
    puts -nonewline $channel [regsub {\*C_UNIT 1 PF} $spef "*C_UNIT $scale PF"]
    close $channel
    read_spef -corner $corner $file
  }
}

# A lockup latch that borrows time reads zero slack, so the flops are given
# on their own, and an end counts as missed only below a slack just under 0.
set missed_slack -0.0001

proc report_misses {label} {
  set file $::build/9_1_eco.rpt
  set channel [open $file a]
  puts $channel "== $label"
  foreach {corner side} {slow max fast min} {
    set path [lindex [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack] 0]
    puts $channel [format "worst %s slack at %s: %.3f ns, %d endpoints below 0" $side $corner \
      [get_property $path slack] [sta::endpoint_violation_count $side]]
  }
  set path [lindex [find_timing_paths -path_delay max -scenes slow -sort_by_slack \
    -to [all_registers -edge_triggered -data_pins]] 0]
  puts $channel [format "worst max slack at slow to edge-triggered registers: %.3f ns" [get_property $path slack]]
  puts $channel [format "limit violations: slew %d, capacitance %d, fanout %d" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
  close $channel
  foreach {corner side} {slow max fast min} {
    report_checks -path_delay $side -scenes $corner -slack_max $::missed_slack -group_path_count 20 \
      -format end -digits 3 >> $file
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}

# Ends that miss on the routed layout, to be reported again after repair
proc missed_ends {} {
  set ends {}
  foreach {corner side} {slow max fast min} {
    foreach path [find_timing_paths -path_delay $side -scenes $corner -slack_max $::missed_slack -group_path_count 20] {
      dict set ends $side [get_full_name [get_property $path endpoint]] 1
    }
  }
  return $ends
}

proc worst_slack {side} {
  return [get_property [lindex [find_timing_paths -path_delay $side -sort_by_slack] 0] slack]
}

# Master, place and orientation of every cell, and the pins of every net
proc snapshot {} {
  set cells {}
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set nets {}
  foreach net [$::block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}

# Names of the cells inserted, removed, resized and moved, and of the nets
# whose pins changed, since a snapshot
proc changes {before} {
  lassign $before cells nets
  lassign [snapshot] cells_now nets_now
  set result [dict create inserted {} removed {} resized {} moved {} nets {}]
  dict for {name cell} $cells_now {
    if {![dict exists $cells $name]} {
      dict lappend result inserted $name
    } elseif {[lindex $cell 0] ne [lindex [dict get $cells $name] 0]} {
      dict lappend result resized $name
    } elseif {$cell ne [dict get $cells $name]} {
      dict lappend result moved $name
    }
  }
  dict for {name cell} $cells {
    if {![dict exists $cells_now $name]} {
      dict lappend result removed $name
    }
  }
  dict for {name pins} $nets_now {
    if {![dict exists $nets $name] || $pins ne [dict get $nets $name]} {
      dict lappend result nets $name
    }
  }
  dict for {name pins} $nets {
    if {![dict exists $nets_now $name]} {
      dict lappend result nets $name
    }
  }
  return $result
}

proc change_line {changes} {
  set counts {}
  foreach kind {inserted removed resized moved} {
    lappend counts "[llength [dict get $changes $kind]] $kind"
  }
  return "[join $counts {, }] cells, [llength [dict get $changes nets]] nets changed"
}

# parasitics of the routed layout
file delete $build/9_1_eco.rpt
read_extraction
report_misses "routed layout"
set missed [missed_ends]
set before [snapshot]

# The clock network and the macros are kept out of repair, because the
# top's trunk and the tiles' trees are balanced by their own scripts and a
# tile changes only in its own flow.
set kept {}
foreach net [sta::find_all_clk_nets] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend kept [[$iterm getInst] getName]
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend kept [$inst getName]
  }
}
set kept [lsort -unique $kept]
set freed {}
foreach name $kept {
  set inst [$block findInst $name]
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend freed $inst
  }
}
set clock_nets {}
set clock_net_names {}
foreach net [sta::find_all_clk_nets] {
  lappend clock_net_names [$net getName]
  if {![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend clock_nets $net
  }
}

# repair
foreach {layer adjustment} $grt_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# A repair runs only where an end misses or a limit is broken, and then aims
# at the margins of the earlier stages. Those margins are kept for estimates,
# and hold repair also pads ends that meet them narrowly, so a layout that
# meets every check is left as it is. The top reads about 0.03 ns of hold
# here, which the clock trim of the final stage brings up to its margin.
set limit_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] +
  [sta::max_fanout_violation_count]}]
if {$limit_misses > 0} {
  repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
}

# Clock changes at the end of setup repair are left out, since the tree is
# routed and balanced.
if {[worst_slack max] < $missed_slack} {
  repair_timing -setup -setup_margin $repair_setup_margin -skip_last_gasp
}
if {[worst_slack min] < $missed_slack} {
  repair_timing -hold -hold_margin $hold_margin
}

foreach inst $freed {
  $inst setDoNotTouch 0
}
foreach net $clock_nets {
  $net setDoNotTouch 0
}

set repairs [changes $before]
set channel [open $build/9_1_eco.rpt a]
puts $channel "== repair: [change_line $repairs]"
close $channel
puts "ECO repair: [change_line $repairs]"

set touched 0
foreach kind {inserted removed resized moved nets} {
  incr touched [llength [dict get $repairs $kind]]
}
if {$touched == 0} {
  global_route -end_incremental
  foreach extension {odb def v} {
    file copy -force $build/9_route.$extension $build/9_1_eco.$extension
  }
  set line "ECO: no repair needed; the database is unchanged"
  set channel [open $build/9_1_eco.rpt a]
  puts $channel $line
  close $channel
  puts $line
  exit
}

# legalization
# The cells that repair left alone are locked, so that only new and
# resized cells take free sites.
set statuses {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {$name in [dict get $repairs inserted] || $name in [dict get $repairs resized]} {
    continue
  }
  dict set statuses $name [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
check_placement -verbose
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}

# incremental route
# Every net of a cell that was added, resized or moved, and every net whose
# pins changed, loses its wires and is routed again.
set eco [changes $before]
set nets {}
foreach kind {inserted resized moved} {
  foreach name [dict get $eco $kind] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
}
foreach name [dict get $eco nets] {
  set net [$block findNet $name]
  if {$net != "NULL"} {
    dict set nets $name $net
  }
}
dict for {name net} $nets {
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $build/9_1_eco_drc.rpt \
  -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
  -droute_end_iter $droute_iterations -verbose 1
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $build/9_1_eco_antenna.rpt]

# The clock network and the macros must come out as they went in.
set clock_changes {}
foreach kind {removed resized moved} {
  foreach name [dict get $eco $kind] {
    if {$name in $kept} {
      lappend clock_changes $name
    }
  }
}
foreach name [dict get $eco nets] {
  if {$name in $clock_net_names} {
    lappend clock_changes $name
  }
}

set line "ECO: [change_line $eco], [dict size $nets] nets routed again, router violations: $violations, antenna violations: $antennas"
set channel [open $build/9_1_eco.rpt a]
puts $channel $line
foreach name [dict get $eco resized] {
  puts $channel "resized $name: [lindex [dict get [lindex $before 0] $name] 0] to [[[$block findInst $name] getMaster] getName]"
}
foreach kind {inserted removed moved} {
  puts $channel "$kind: [join [lsort [dict get $eco $kind]] { }]"
}
close $channel
puts $line
if {[llength $clock_changes] > 0} {
  error "ECO changed the clock network or macros: [join $clock_changes { }]"
}
if {$violations > 0 || $antennas > 0} {
  error "ECO left router or antenna violations"
}
save_stage 9_1_eco

# parasitics of the repaired layout
read_extraction
report_misses "repaired layout"
set file $build/9_1_eco.rpt
dict for {side ends} $missed {
  set corner [expr {$side eq "max" ? "slow" : "fast"}]
  set channel [open $file a]
  puts $channel "ends that missed $side at $corner before repair:"
  close $channel
  set names [dict keys $ends]
  report_checks -path_delay $side -scenes $corner -to [concat [get_pins -quiet $names] [get_ports -quiet $names]] \
    -format end -digits 3 -group_path_count 20 >> $file
}
puts [exec cat $build/9_1_eco.rpt]
