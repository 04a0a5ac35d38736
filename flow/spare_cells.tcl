# Spare clusters
#
# Clusters of spare gates and flops go where the globally placed cells are,
# so that a later change in metal finds one within reach, and are fixed
# before the stitch and detailed placement.

source [file join [file dirname [info script]] common.tcl]

open_stage 4_1_spare

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set first_row [lindex [$block getRows] 0]
set site_width [expr {double([[$first_row getSite] getWidth]) / $dbu}]
set row_height [expr {double([[$first_row getSite] getHeight]) / $dbu}]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# cluster contents
# Each row of the cluster gets the next cell in turn, widest first, so the
# rows come out about equally long.
set members {}
set low_inputs 0
foreach {role master_name count} $spare_cells {
  set master [$db findMaster $master_name]
  if {$master == "NULL"} {
    error "no master $master_name for the spare $role"
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend members [list $role$index $master]
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" &&
          [$mterm getName] ni {CLK RESET_B}} {
        incr low_inputs
      }
    }
  }
}
set tie_low [$db findMaster [lindex [split $spare_tie_low /] 0]]
set tie_high [$db findMaster [lindex [split $spare_tie_high /] 0]]
for {set index 0} {$index < ($low_inputs + $spare_tie_fanout - 1) / $spare_tie_fanout} {incr index} {
  lappend members [list tielo$index $tie_low]
}
lappend members [list tiehi0 $tie_high]

set rows [lrepeat $spare_rows {}]
set lengths [lrepeat $spare_rows 0]
foreach member [lsort -command {apply {{a b} {
    expr {[[lindex $b 1] getWidth] - [[lindex $a 1] getWidth]}}}} $members] {
  set shortest [lsearch -exact $lengths [tcl::mathfunc::min {*}$lengths]]
  lset rows $shortest [concat [lindex $rows $shortest] [list $member]]
  lset lengths $shortest [expr {[lindex $lengths $shortest] + [[lindex $member 1] getWidth]}]
}
set site_dbu [[$first_row getSite] getWidth]
set cluster_sites [expr {([tcl::mathfunc::max {*}$lengths] + $site_dbu - 1) / $site_dbu}]

# sites the clusters may not take
# Macros with their clearance, fixed cells, the placement regions and the
# level's keep-outs.
set blocked {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    lappend blocked [list [expr {$x0 - $spare_macro_clearance}] [expr {$y0 - $spare_macro_clearance}] \
      [expr {$x1 + $spare_macro_clearance}] [expr {$y1 + $spare_macro_clearance}]]
  } elseif {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    lappend blocked [box_um [$inst getBBox]]
  }
}
foreach blockage [$block getBlockages] {
  lappend blocked [box_um [$blockage getBBox]]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend blocked [box_um $box]
  }
}

# The stream flops of a tile stand between its west and east pins and the
# abutted tiles' flops, so the clusters keep clear of the box that holds
# each side's pins and the flops on them.
foreach pattern $spare_keepout_ports {
  set xs {}
  set ys {}
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]] || [$bterm getNet] == "NULL"} {
      continue
    }
    lassign [box_um [$bterm getBBox]] x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
    # the cells on the port's net and, behind a port buffer, those on its
    # other side
    foreach iterm [[$bterm getNet] getITerms] {
      set nets [list [$bterm getNet]]
      foreach other [[$iterm getInst] getITerms] {
        if {[string match *_buf_* [[[$iterm getInst] getMaster] getName]] &&
            [$other getNet] != "NULL" && [[$other getMTerm] getSigType] eq "SIGNAL"} {
          lappend nets [$other getNet]
        }
      }
      foreach net [lsort -unique $nets] {
        foreach load [$net getITerms] {
          lassign [box_um [[$load getInst] getBBox]] x0 y0 x1 y1
          lappend xs $x0 $x1
          lappend ys $y0 $y1
        }
      }
    }
  }
  if {[llength $xs] == 0} {
    error "no connected port matches the keep-out pattern $pattern"
  }
  set box [list [expr {[tcl::mathfunc::min {*}$xs] - $spare_keepout_margin}] \
    [expr {[tcl::mathfunc::min {*}$ys] - $spare_keepout_margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $spare_keepout_margin}] \
    [expr {[tcl::mathfunc::max {*}$ys] + $spare_keepout_margin}]]
  lappend blocked $box
  puts [format "spare keep-out of %s: %.1f %.1f %.1f %.1f" $pattern {*}$box]
}

# placed cells
# Timing repair during global placement leaves some new buffers over the
# macros, which detailed placement moves out to the free rows around them.
# Those rows are covered anyway, so such cells are left out.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [box_um [$inst getBBox]]
  }
}
set centres {}
set over_macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match CORE* [$master getType]] ||
      [$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP} || ![$inst isPlaced]} {
    continue
  }
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set inside 0
  foreach box $macro_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
      set inside 1
      break
    }
  }
  if {$inside} {
    incr over_macros
  } else {
    lappend centres [list $x $y]
  }
}
puts "spare pass: [llength $centres] placed cells, $over_macros over macros left out"

set row_list {}
foreach row [$block getRows] {
  lassign [box_um [$row getBBox]] x0 y0 x1 y1
  lappend row_list [dict create x0 $x0 x1 $x1 y $y0]
}

# sites by the coverage pass
proc json_list {values} {
  return "\[[join $values ,]\]"
}
set handle [open $build/4_1_spare_in.json w]
puts $handle "{"
puts $handle "\"site_width\": $site_width, \"row_height\": $row_height,"
puts $handle "\"limit\": [expr {$spare_distance - $spare_margin}],"
puts $handle "\"cluster_sites\": $cluster_sites, \"cluster_rows\": $spare_rows, \"gap_sites\": $spare_gap_sites,"
puts $handle "\"area_step\": $spare_area_step,"
puts $handle "\"rows\": [json_list [lmap row $row_list {
  format {{"x0": %s, "x1": %s, "y": %s}} [dict get $row x0] [dict get $row x1] [dict get $row y]}]],"
puts $handle "\"blocked\": [json_list [lmap box $blocked {json_list $box}]],"
puts $handle "\"cells\": [json_list [lmap centre $centres {json_list $centre}]]"
puts $handle "}"
close $handle
puts [exec python3 $flow_dir/spare_sites.py $build/4_1_spare_in.json $build/4_1_spare_out.txt]

set sites {}
set unreached {}
set handle [open $build/4_1_spare_out.txt]
foreach line [split [read $handle] \n] {
  switch [lindex $line 0] {
    cluster { lappend sites [dict create row [lindex $line 1] column [lindex $line 2] x [lindex $line 3] y [lindex $line 4]] }
    unreached { lappend unreached [lrange $line 1 2] }
  }
}
close $handle
if {[llength $unreached] > 0} {
  error "no cluster site within reach of cells at [lrange $unreached 0 4]"
}
if {[llength $sites] == 0} {
  error "the coverage pass placed no cluster"
}

# clocks of the spare flops
# A cluster's flops take the clock of most of the flops within reach of it.
# Where flops of another clock are within reach too, the second spare flop
# takes that clock. A clock with a run gate gives its spare flops the gated
# net, so a change in metal cannot add a flop to the wake set.
set clock_flops {}
foreach clock $spare_clocks {
  foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![[$inst getMaster] isBlock] && ![string match spare_* [$inst getName]]} {
      lassign [box_um [$inst getBBox]] x0 y0 x1 y1
      lappend clock_flops [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $clock]
    }
  }
}

proc clocks_near {x y} {
  set votes {}
  foreach flop $::clock_flops {
    lassign $flop fx fy clock
    if {hypot($fx - $x, $fy - $y) <= $::spare_distance} {
      dict incr votes $clock
    }
  }
  set order [lsort -integer -stride 2 -index 1 -decreasing $votes]
  if {[llength $order] == 0} {
    return [lrepeat 2 [lindex $::spare_clocks 0]]
  }
  set first [lindex $order 0]
  set second [expr {[llength $order] > 2 ? [lindex $order 2] : $first}]
  return [list $first $second]
}

# clusters
set row_origin_y [tcl::mathfunc::min {*}[lmap row $row_list {dict get $row y}]]
set row_origin_x [tcl::mathfunc::min {*}[lmap row $row_list {dict get $row x0}]]
set index 0
set cell_count 0
set area 0.0
foreach site $sites {
  set name spare_$index
  set column [dict get $site column]
  set first [dict get $site row]
  set clocks [clocks_near [dict get $site x] [dict get $site y]]

  set insts {}
  set tie_nets {}
  for {set line 0} {$line < $spare_rows} {incr line} {
    set y [expr {$row_origin_y + ($first + $line) * $row_height}]
    set row_orient ""
    foreach row [$block getRows] {
      if {abs([um [[$row getBBox] yMin]] - $y) < 1e-3} {
        set row_orient [$row getOrient]
      }
    }
    set x [expr {round(($row_origin_x + $column * $site_width) * $dbu)}]
    foreach member [lindex $rows $line] {
      lassign $member role master
      set inst [odb::dbInst_create $block $master ${name}_$role]
      $inst setOrient $row_orient
      $inst setLocation $x [expr {round($y * $dbu)}]
      $inst setPlacementStatus FIRM
      set x [expr {$x + [$master getWidth]}]
      dict set insts $role $inst
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      incr cell_count
    }
  }

  # ties
  set tie_index 0
  dict for {role inst} $insts {
    if {[string match tie* $role]} {
      set net [odb::dbNet_create $block ${name}_[expr {$role eq "tiehi0" ? "high" : "low"}][string range $role 5 end]]
      [$inst findITerm [lindex [split [expr {$role eq "tiehi0" ? $spare_tie_high : $spare_tie_low}] /] 1]] connect $net
      dict set tie_nets $role $net
    }
  }
  set low_index 0
  set low_count 0
  dict for {role inst} $insts {
    if {[string match tie* $role]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      switch [$mterm getName] {
        CLK {
          set clock [lindex $clocks [string index $role end]]
          $iterm connect [gated_clock_net $clock]
        }
        RESET_B { $iterm connect [dict get $tie_nets tiehi0] }
        default {
          if {$low_count == $spare_tie_fanout} {
            incr low_index
            set low_count 0
          }
          $iterm connect [dict get $tie_nets tielo$low_index]
          incr low_count
        }
      }
    }
  }

  foreach role [dict keys $insts flop*] {
    if {[[[dict get $insts $role] findITerm CLK] getNet] == "NULL"} {
      error "${name}_$role has no clock"
    }
  }

  # Gates and ties are kept from repair and sweeping. The flops stay free,
  # since the tree builder takes them as sinks.
  dict for {role inst} $insts {
    if {![string match flop* $role]} {
      $inst setDoNotTouch 1
    }
  }
  dict for {role net} $tie_nets {
    $net setDoNotTouch 1
  }
  puts [format "cluster %s: %.1f %.1f, flops on %s" $name [dict get $site x] [dict get $site y] [join [lsort -unique $clocks] " and "]]
  incr index
}
puts [format "spare cells: %d clusters, %d cells, %.0f um2, limit %.0f um, sites %d by %d rows" \
  $index $cell_count $area $spare_distance $cluster_sites $spare_rows]

save_stage 4_1_spare
