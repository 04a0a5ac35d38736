# Balance of the top's clock: tile clock pins against each other, the top's
# sinks against the tile flops
#
# The caller defines refresh, which brings the parasitics up to date after
# each change. The trunk's cells are found by their names.

# Arrival at a clock pin at the slow corner, midway between early and late
proc arrival {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 4 $pin}
  if {![regexp {\((?:clk|hclk) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc middle {values} {
  return [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
}

proc trunk_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst == "NULL"} {
    error "the clock trunk has no $name"
  }
  return $inst
}

# The first buffer or block that a driver drives, antenna diodes aside
proc follower {driver} {
  foreach iterm [[[$driver findITerm X] getNet] getITerms] {
    set inst [$iterm getInst]
    if {$inst ne $driver && ([$inst findITerm X] != "NULL" || [[$inst getMaster] isBlock])} {
      return $inst
    }
  }
  return ""
}

# The buffer behind a tap, if it has one
proc tap_delay {tap} {
  set next [follower $tap]
  return [expr {[string match clock_tap_delay* [$next getName]] ? $next : ""}]
}

# The trunk's cells are kept from repair, so they are freed for a change.
proc resize {inst master} {
  set cell [get_cells [$inst getName]]
  unset_dont_touch $cell
  replace_cell $cell [lindex [get_lib_cells */$master] 0]
  set_dont_touch $cell
}

proc add_buffer {driver master name location} {
  set cell [get_cells [$driver getName]]
  unset_dont_touch $cell
  set options {}
  if {$location ne ""} {
    set options [list -location $location]
  }
  insert_buffer -buffer_cell $master -net [get_nets [[[$driver findITerm X] getNet] getName]] \
    -buffer_name $name -net_name ${name}_net {*}$options
  set_dont_touch $cell
  set added [follower $driver]
  set_dont_touch [get_cells [$added getName]]
  return $added
}

# A buffer taken out again, its driver back on the net of its loads
proc unbuffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  foreach iterm [$input getITerms] {
    set driver [$iterm getInst]
    set kept [$driver isDoNotTouch]
    $driver setDoNotTouch 0
    $iterm disconnect
    $iterm connect $output
    $driver setDoNotTouch $kept
  }
  odb::dbNet_destroy $input
}

# Taps by tile, each tile's tap named after its place in the row
proc taps {} {
  set taps {}
  set index 0
  while {[set tap [[ord::get_db_block] findInst clock_tap_$index]] != "NULL"} {
    set tile [follower $tap]
    if {[tap_delay $tap] ne ""} {
      set tile [follower $tile]
    }
    dict set taps [$tile getName] $tap
    incr index
  }
  return $taps
}

proc tile_arrivals {} {
  set arrivals {}
  foreach tile [dict keys [taps]] {
    dict set arrivals $tile [arrival [get_pins $tile/clk]]
  }
  return $arrivals
}

proc tile_mean {} {
  return [mean [dict values [tile_arrivals]]]
}

proc group_drivers {} {
  set drivers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clock_group_(.*)$} [$inst getName] -> group]} {
      dict set drivers $group $inst
    }
  }
  return $drivers
}

proc group_arrivals {group} {
  return [dict values [group_sinks $group]]
}

# Arrival at each clock pin of a group
proc group_sinks {group} {
  set driver [dict get [group_drivers] $group]
  set sinks {}
  foreach pin [get_fanout -from [get_pins [$driver getName]/X] -endpoints_only -flat] {
    if {[get_property $pin is_clock]} {
      dict set sinks [get_full_name $pin] [arrival $pin]
    }
  }
  return $sinks
}

# The earliest and the latest clock pin of a group
proc group_ends {group} {
  set sinks [lsort -real -stride 2 -index 1 [group_sinks $group]]
  return [list [get_pins [lindex $sinks 0]] [get_pins [lindex $sinks end-1]]]
}

proc group_middle {group} {
  return [middle [group_arrivals $group]]
}

# Delay cells behind a driver, next to its first load, the longest that
# does not carry the measure past the target, until it is within the
# tolerance
proc pad {driver measure target} {
  set added {}
  while {$target - [eval $measure] >= $::clock_balance_tolerance && [llength $added] < 16} {
    lassign [[follower $driver] getLocation] x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set placed 0
    foreach master $::clock_delay_cells {
      set cell [add_buffer $driver $master clock_balance $location]
      refresh
      if {[eval $measure] <= $target + $::clock_balance_tolerance} {
        lappend added $master
        set placed 1
        break
      }
      unbuffer $cell
      refresh
    }
    if {!$placed} {
      break
    }
  }
  return $added
}

# taps
# Every tap starts again as the strongest buffer with nothing behind it. A
# tile that then comes early gets a smaller tap, or a buffer behind its tap,
# whichever brings it nearest the latest tile.
proc balance_taps {} {
  set strongest [lindex $::clock_tap_sizes 0]
  dict for {tile tap} [taps] {
    while {[set extra [tap_delay $tap]] ne ""} {
      unbuffer $extra
    }
    resize $tap $strongest
  }
  refresh
  set arrivals [tile_arrivals]
  puts "tile clock pins before balancing: [lmap value [dict values $arrivals] {format %.3f $value}]"
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  dict for {tile tap} [taps] {
    if {$latest - [dict get $arrivals $tile] < $::clock_balance_tolerance} {
      continue
    }
    set best ""
    foreach extra [concat {{}} $::clock_tap_sizes] {
      if {$extra ne ""} {
        add_buffer $tap $extra clock_tap_delay ""
        refresh
      }
      foreach master $::clock_tap_sizes {
        resize $tap $master
        set gap [expr {abs([arrival [get_pins $tile/clk]] - $latest)}]
        if {$best eq "" || $gap < [lindex $best 0]} {
          set best [list $gap $master $extra]
        }
      }
      if {$extra ne ""} {
        unbuffer [tap_delay $tap]
        refresh
      }
    }
    lassign $best gap master extra
    resize $tap $master
    if {$extra ne ""} {
      add_buffer $tap $extra clock_tap_delay ""
    }
  }
  refresh
  dict for {tile arrival} [tile_arrivals] {
    set tap [dict get [taps] $tile]
    set extra [tap_delay $tap]
    set extra [expr {$extra ne "" ? " and [[$extra getMaster] getName]" : ""}]
    puts [format "tile %s: tap %s%s, clock pin at %.3f ns" $tile [[$tap getMaster] getName] $extra $arrival]
  }
}

# tiles against the top
# Delay cells on the tiles' branch bring the tile flops to the top's sinks
# if these are later, and delay cells at the root of each group of the
# top's sinks bring the middle of its range to the tile flops. The sizes of
# the tiles' root and of each group's driver and delay cells take up what
# is left.
proc balance_groups {} {
  set root [trunk_inst clock_tile_root]
  set drivers [group_drivers]
  set latest [tcl::mathfunc::max {*}[lmap group [dict keys $drivers] {group_middle $group}]]
  set added [pad $root tile_mean [expr {$latest - $::tile_clock_latency}]]
  set target [expr {[tile_mean] + $::tile_clock_latency}]
  puts [format "tile flops at %.3f ns with delay cells {%s} on the tiles' branch" $target $added]
  dict for {group driver} $drivers {
    set added [pad $driver [list group_middle $group] $target]
    puts [format "group %s: delay cells {%s}" $group $added]
  }

  size_drivers
  puts [report_balance]
}

# The cells that set a branch's delay: its driver and the delay cells
# behind it
proc knobs {driver} {
  set cells [list $driver]
  while {[set next [follower [lindex $cells end]]] ne "" && [string match clock_balance* [$next getName]]} {
    lappend cells $next
  }
  return $cells
}

# Sizes of the tiles' root and of each group's knobs that bring the middle
# of every group nearest the tile flops. The first two knobs of a group are
# tried in every pair of sizes, on the wires as they stand, and only the
# group's earliest and latest sinks are timed for each pair. Returns the
# cells whose size changed.
proc size_drivers {} {
  set root [trunk_inst clock_tile_root]
  set drivers [group_drivers]
  set before {}
  set ends {}
  dict for {group driver} $drivers {
    foreach inst [knobs $driver] {
      dict set before [$inst getName] [[$inst getMaster] getName]
    }
    dict set ends $group [group_ends $group]
  }
  dict set before [$root getName] [[$root getMaster] getName]

  set best ""
  foreach root_master $::clock_tap_sizes {
    resize $root $root_master
    set tile_flops [expr {[tile_mean] + $::tile_clock_latency}]
    set masters {}
    set worst 0.0
    dict for {group driver} $drivers {
      lassign [dict get $ends $group] early late
      lassign [knobs $driver] first second
      set choice ""
      foreach first_master $::clock_trim_cells {
        resize $first $first_master
        foreach second_master [expr {$second eq "" ? {{}} : $::clock_trim_cells}] {
          if {$second ne ""} {
            resize $second $second_master
          }
          set offset [expr {([arrival $early] + [arrival $late]) / 2.0 - $tile_flops}]
          if {$choice eq "" || abs($offset) < abs([lindex $choice 0])} {
            set choice [list $offset $first_master $second_master]
          }
        }
      }
      lassign $choice offset first_master second_master
      resize $first $first_master
      lappend masters [$first getName] $first_master
      if {$second ne ""} {
        resize $second $second_master
        lappend masters [$second getName] $second_master
      }
      set worst [expr {max($worst, abs($offset))}]
    }
    if {$best eq "" || $worst < [lindex $best 0]} {
      set best [list $worst $root_master $masters]
    }
  }
  lassign $best worst root_master masters
  resize $root $root_master
  dict for {name master} $masters {
    resize [trunk_inst $name] $master
  }
  refresh
  set changed {}
  dict for {name master} $before {
    set inst [trunk_inst $name]
    if {[[$inst getMaster] getName] ne $master} {
      lappend changed $inst
    }
  }
  return $changed
}

# Worst distance of a group's sinks from the tile flops
proc balance_error {} {
  set tile_flops [expr {[tile_mean] + $::tile_clock_latency}]
  set worst 0.0
  foreach group [dict keys [group_drivers]] {
    foreach value [group_arrivals $group] {
      set worst [expr {max($worst, abs($value - $tile_flops))}]
    }
  }
  return $worst
}

proc report_balance {} {
  set tile_flops [expr {[tile_mean] + $::tile_clock_latency}]
  set pins [dict values [tile_arrivals]]
  set lines [list [format "tile clock pins at %.3f to %.3f ns, tile flops at %.3f ns, tiles' root %s" \
    [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins] $tile_flops \
    [[[trunk_inst clock_tile_root] getMaster] getName]]]
  dict for {group driver} [group_drivers] {
    set values [group_arrivals $group]
    lappend lines [format "group %s: %d sinks at %+.3f to %+.3f ns from the tile flops, driver %s" $group [llength $values] \
      [expr {[tcl::mathfunc::min {*}$values] - $tile_flops}] [expr {[tcl::mathfunc::max {*}$values] - $tile_flops}] \
      [[$driver getMaster] getName]]
  }
  return [join $lines "\n"]
}
