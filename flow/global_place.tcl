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

# memory BIST group
# The controller's flops keep its name, and the gates that feed only them
# join them.
if {[info exists mbist_cells]} {
  set group [[ord::get_db_block] findGroup mbist]
  set members {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $mbist_cells [string map {\\ {}} [$inst getName]]]} {
      dict set members [$inst getName] $inst
    }
  }
  dict for {name inst} [own_logic $members] {
    $group addInst $inst
  }
  puts "group mbist: [llength [$group getInsts]] cells"
}

# wake set group
# The wake set's flops keep its name, as the run gate keeps its own, and the
# gates that feed only them join them.
if {[info exists wake_cells]} {
  set group [[ord::get_db_block] findGroup wake]
  set members {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $wake_cells [string map {\\ {}} [$inst getName]]]} {
      dict set members [$inst getName] $inst
    }
  }
  dict for {name inst} [own_logic $members] {
    $group addInst $inst
  }
  puts "group wake: [llength [$group getInsts]] cells"
}

# compare units
# A compare unit reads the capture flops of one bank, which stand at the
# SRAM's read data pins in the pair channel, and the expected data, which
# it shares with the other seven. Left free, the placer drew all eight units
# to the controller, and the 256 bits of read data left the channels for
# it. Each unit is therefore held by an exclusive band along the pin edge of
# the SRAM that it checks. A unit is its flops and the gates that feed only
# them, back to the capture flops and the controller's flops.
proc input_nets {inst {pins {}}} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] != "NULL" &&
        ([llength $pins] == 0 || [[$iterm getMTerm] getName] in $pins)} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

if {[info exists compare_cells]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set units {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp $compare_cells $name prefix]} {
      dict lappend units $prefix $inst
    }
  }
  set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
  set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]
  set origin [expr {[[$block getCoreArea] yMin] / double($dbu)}]
  set index 0
  set compare_results {}
  dict for {prefix flops} $units {
    set members {}
    foreach flop $flops {
      dict set members [$flop getName] $flop
    }
    # A gate joins once all its loads are in the unit, so the cone is walked
    # again until it stops growing.
    set size 0
    while {[dict size $members] > $size} {
      set size [dict size $members]
      set srams {}
      set nets {}
      dict for {name inst} $members {
        lappend nets {*}[input_nets $inst [expr {[is_sequential $inst] ? "D" : ""}]]
      }
      foreach net $nets {
        set driver [$net getFirstOutput]
        if {$driver == "NULL" || [dict exists $members [[$driver getInst] getName]]} {
          continue
        }
        set inst [$driver getInst]
        if {[is_sequential $inst]} {
          foreach data [input_nets $inst D] {
            set source [$data getFirstOutput]
            if {$source != "NULL" && [[[$source getInst] getMaster] isBlock]} {
              dict incr srams [[$source getInst] getName]
            }
          }
          continue
        }
        if {[llength [input_nets $inst]] == 0} {
          continue
        }
        set own 1
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
            foreach load [[$iterm getNet] getITerms] {
              if {[$load isInputSignal] && ![dict exists $members [[$load getInst] getName]]} {
                set own 0
              }
            }
          }
        }
        if {$own} {
          dict set members [$inst getName] $inst
        }
      }
    }
    if {[dict size $srams] == 0} {
      error "compare unit $prefix reads no capture flop of an SRAM"
    }
    set sram [$block findInst [lindex [lsort -stride 2 -index 1 -integer -decreasing $srams] 0]]

    # The unit's results, read by the controller
    foreach name [dict keys $members] {
      foreach iterm [[dict get $members $name] getITerms] {
        if {![$iterm isOutputSignal] || [set net [$iterm getNet]] == "NULL"} {
          continue
        }
        set outside [lmap load [$net getITerms] {expr {[$load isInputSignal] &&
          ![dict exists $members [[$load getInst] getName]] ? $load : [continue]}}]
        if {[llength $outside] > 0} {
          dict lappend compare_results [$sram getName] [list [$net getName] $outside]
        }
      }
    }

    set area 0.0
    set group [odb::dbGroup_create [set region [odb::dbRegion_create $block compare_$index]] compare_$index]
    $region setRegionType EXCLUSIVE
    dict for {name inst} $members {
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      $group addInst $inst
    }
    set box [$sram getBBox]
    set x0 [expr {ceil([$box xMin] / double($dbu) / $site_width) * $site_width}]
    set x1 [expr {floor([$box xMax] / double($dbu) / $site_width) * $site_width}]
    set rows [expr {int(ceil($area / $compare_region_density / ($x1 - $x0) / $row_height))}]
    if {[$sram getOrient] eq "MX"} {
      set y0 [expr {$origin + ceil(([$box yMax] / double($dbu) + $sram_halo - $origin) / $row_height) * $row_height}]
      set y1 [expr {$y0 + $rows * $row_height}]
    } else {
      set y1 [expr {$origin + floor(([$box yMin] / double($dbu) - $sram_halo - $origin) / $row_height) * $row_height}]
      set y0 [expr {$y1 - $rows * $row_height}]
    }
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    puts [format "region compare_%d: %s, %d cells beside %s, %.2f %.2f %.2f %.2f" $index $prefix \
      [dict size $members] [$sram getName] $x0 $y0 $x1 $y1]
    incr index
  }
}

# BIST bus entries
# A pair channel is open at its end away from the gap between the SRAM
# columns, which is kept for the wires that cross from channel to channel.
# Each bit of the BIST bus gets a buffer at that end for the channel's two
# SRAMs, and the buffers of a channel are held there by a small exclusive
# region in the strip beside the column. The bus thus reaches every channel
# up the strip outside its column and never crosses the gap. The entry
# buffers and their leaves are made ahead of placement, so that its repairs
# see them, and kept from repair, so the tree in each channel stays within
# the fanout limit as built here.
if {[info exists sram_bist_inputs]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
  set columns {}
  set others {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
      dict lappend columns [[$inst getBBox] xMin] $inst
    } elseif {[[$inst getMaster] isBlock]} {
      lappend others [[$inst getBBox] xMin]
    }
  }
  set west_column [tcl::mathfunc::min {*}[dict keys $columns]]
  set ties [lmap tie $tie_cells {lindex [split $tie /] 0}]
  set buffer_area [get_property [lindex [get_lib_cells */$bist_entry_buffer] 0] area]

  set channel 0
  set entries 0
  set leaves 0
  set nets {}
  dict for {column_x column} $columns {
    set column [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $column]
    set box [[lindex $column 0] getBBox]
    if {$column_x == $west_column} {
      set strip [list [expr {[$core xMin] / double($dbu)}] [expr {[$box xMin] / double($dbu) - $sram_halo}]]
    } else {
      set next [tcl::mathfunc::min [$core xMax] {*}[lmap x $others {expr {$x > [$box xMax] ? $x : [continue]}}]]
      set strip [list [expr {[$box xMax] / double($dbu) + $sram_halo}] [expr {$next / double($dbu) - $sram_halo}]]
    }
    set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]
    lassign $strip x0 x1
    set x0 [expr {ceil($x0 / $site_width - 1e-6) * $site_width}]
    set x1 [expr {floor($x1 / $site_width + 1e-6) * $site_width}]
    set x [expr {($x0 + $x1) / 2.0}]

    foreach {lower upper} $column {
      set y [expr {([[$lower getBBox] yMax] + [[$upper getBBox] yMin]) / 2.0 / $dbu}]
      set loads {}
      foreach sram [list $lower $upper] {
        foreach iterm [$sram getITerms] {
          set pin [[$iterm getMTerm] getName]
          set net [$iterm getNet]
          if {$net == "NULL" || [$net getFirstOutput] == "NULL" ||
              [[[[$net getFirstOutput] getInst] getMaster] getName] in $ties} {
            continue
          }
          foreach pattern $sram_bist_inputs {
            if {[string match $pattern $pin]} {
              set box [$iterm getBBox]
              dict lappend loads [$net getName] [list "[$sram getName]/$pin" \
                [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]
              break
            }
          }
        }
      }

      # The leaves of a bit take its pins in runs of 8 from west to east,
      # each leaf in the middle of the channel under its run.
      set region [odb::dbRegion_create $block bist_entry_$channel]
      $region setRegionType EXCLUSIVE
      set group [odb::dbGroup_create $region bist_entry_$channel]
      dict for {net pins} $loads {
        set pins [lsort -real -index 1 $pins]
        set entry_loads {}
        set net_leaves {}
        if {[llength $pins] > $bist_fanout} {
          for {set first 0} {$first < [llength $pins]} {incr first $bist_fanout} {
            set run [lrange $pins $first [expr {$first + $bist_fanout - 1}]]
            set run_x [expr {([lindex $run 0 1] + [lindex $run end 1]) / 2.0}]
            set leaf [insert_buffer -buffer_cell $bist_leaf_buffer -load_pins [get_pins [lmap pin $run {lindex $pin 0}]] \
              -location [list $run_x $y] -buffer_name bist_leaf -net_name bist_leaf_net]
            lappend net_leaves $leaf
            lappend entry_loads {*}[get_pins -of_objects $leaf -filter "direction == input"]
            incr leaves
          }
        } else {
          set entry_loads [get_pins [lmap pin $pins {lindex $pin 0}]]
        }
        if {[llength $entry_loads] > $bist_fanout} {
          error "BIST bus: [llength $entry_loads] loads on the entry buffer of $net"
        }
        set buffer [insert_buffer -buffer_cell $bist_entry_buffer -load_pins $entry_loads \
          -location [list $x $y] -buffer_name bist_entry -net_name bist_entry_net]
        # The buffers of a net are kept from repair only once they are all
        # in, since none can be put ahead of a kept one.
        foreach cell [list $buffer {*}$net_leaves] {
          set_dont_touch $cell
        }
        $group addInst [sta::sta_to_db_inst $buffer]
        lappend nets $net
        incr entries
      }

      # The compare units' results leave by the same end.
      set results 0
      foreach sram [list $lower $upper] {
        if {![info exists compare_results] || ![dict exists $compare_results [$sram getName]]} {
          continue
        }
        foreach result [dict get $compare_results [$sram getName]] {
          lassign $result net outside
          set buffer [insert_buffer -buffer_cell $bist_entry_buffer \
            -load_pins [lmap load $outside {get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"}] \
            -location [list $x $y] -buffer_name bist_exit -net_name bist_exit_net]
          set_dont_touch $buffer
          $group addInst [sta::sta_to_db_inst $buffer]
          incr results
        }
      }
      set height [expr {([dict size $loads] + $results) * $buffer_area / $bist_region_density / ($x1 - $x0)}]
      set rows [expr {int(ceil($height / $row_height / 2.0))}]
      set origin [expr {[$core yMin] / double($dbu)}]
      set middle [expr {$origin + round(($y - $origin) / $row_height) * $row_height}]
      set y0 [expr {$middle - $rows * $row_height}]
      set y1 [expr {$middle + $rows * $row_height}]
      odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
      puts [format "region bist_entry_%d: %d entry and %d result buffers, %.2f %.2f %.2f %.2f" $channel \
        [dict size $loads] $results $x0 $y0 $x1 $y1]
      incr channel
    }
  }
  puts "BIST bus: $entries entry buffers and $leaves leaf buffers on [llength [lsort -unique $nets]] nets"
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
