# Scan stitch: chains by location and the scan_en tree
#
# Each chain runs from scan_in[i] through the flops of one horizontal band
# of its clock's flops, from west to east, to scan_out[i]. Where the netlist
# has lockup latches at both ends and joins them directly, the stitch cuts
# between them and threads the band's flops there.

source [file join [file dirname [info script]] common.tcl]

open_stage 5_stitch

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_buffer {inst} {
  set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
  return [expr {$cell ne "" && [get_property $cell is_buffer]}]
}

proc is_inverter {inst} {
  set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
  return [expr {$cell ne "" && [get_property $cell is_inverter]}]
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_latch {inst} {
  set master [$inst getMaster]
  return [expr {[$master findMTerm CLK] == "NULL" &&
    ([$master findMTerm GATE_N] != "NULL" || [$master findMTerm GATE] != "NULL")}]
}

# A chain starts at the lockup latch behind its scan_in port, or at the port
# itself, and ends likewise before its scan_out port. Placement may have put
# buffers or pairs of inverters between a port and its latch.
proc chain_start {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set inverted 0
  while 1 {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set inst [expr {[llength $loads] == 1 ? [[lindex $loads 0] getInst] : ""}]
    if {$inst ne "" && [is_buffer $inst]} {
      set net [[$inst findITerm X] getNet]
    } elseif {$inst ne "" && [is_inverter $inst]} {
      set net [[$inst findITerm Y] getNet]
      set inverted [expr {!$inverted}]
    } elseif {$inst ne "" && [is_latch $inst] && !$inverted} {
      return $inst
    } else {
      return ""
    }
  }
}

proc chain_end {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set inverted 0
  while {$net != "NULL" && [$net getFirstOutput] != "NULL"} {
    set inst [[$net getFirstOutput] getInst]
    if {[is_buffer $inst] || [is_inverter $inst]} {
      set net [[$inst findITerm A] getNet]
      set inverted [expr {$inverted ^ [is_inverter $inst]}]
    } elseif {[is_latch $inst] && !$inverted} {
      return $inst
    } else {
      return ""
    }
  }
  return ""
}

proc port_location {port} {
  set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Synchronizer pairs: every instance of a synchronizer wrapper, whose
# first_stage flop is followed by its q flop whatever drives it, and any
# other first stage that feeds only the D pin of a second stage and whose
# own D comes from a register of another clock or from a constant. A D pin
# behind a tie cell is its own startpoint.
proc wrapper_pairs {} {
  set firsts {}
  set seconds {}
  foreach inst [flop_insts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^(.*)\.first_stage($|\$)} $name -> path]} {
      dict set firsts $path [$inst getName]
    } elseif {[regexp {^(.*)\.q($|\$)} $name -> path]} {
      dict set seconds $path [$inst getName]
    }
  }
  set pairs {}
  dict for {path first} $firsts {
    if {![dict exists $seconds $path]} {
      error "synchronizer $path has a first stage and no q flop"
    }
    dict set pairs $first [dict get $seconds $path]
  }
  return $pairs
}

proc synchronizer_pairs {} {
  set clock_of {}
  foreach clock [all_clocks] {
    foreach cell [all_registers -clock $clock -cells] {
      dict set clock_of [[sta::sta_to_db_inst $cell] getName] [get_name $clock]
    }
  }
  set pairs {}
  foreach flop [all_registers -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $flop]
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set q [[$inst findITerm Q] getNet]
    if {$q == "NULL" || ![dict exists $clock_of $name]} {
      continue
    }
    set loads {}
    foreach iterm [$q getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
      continue
    }
    set second [[[lindex $loads 0] getInst] getName]
    if {![dict exists $clock_of $second]} {
      continue
    }
    foreach pin [get_pins -of_objects $flop] {
      if {[get_name $pin] eq "D"} {
        set data $pin
      }
    }
    set local 0
    set foreign 0
    foreach start [get_fanin -to $data -startpoints_only -flat] {
      if {[get_property $start is_port]} {
        set local 1
        continue
      }
      set source [[sta::sta_to_db_inst [get_cells -of_objects $start]] getName]
      if {$source eq $name || ![dict exists $clock_of $source]} {
        continue
      }
      if {[dict get $clock_of $source] eq [dict get $clock_of $name]} {
        set local 1
      } else {
        set foreign 1
      }
    }
    if {$foreign || !$local} {
      dict set pairs $name $second
    }
  }
  return $pairs
}

# chain ends
set chains {}
foreach {index clock} $scan_chains {
  set in_port "$scan_in_port\[$index\]"
  set out_port "$scan_out_port\[$index\]"
  set west [chain_start $in_port]
  set east [chain_end $out_port]
  if {($west eq "") != ($east eq "")} {
    error "chain $index has a lockup latch at one end only"
  }
  set start_y [lindex [expr {$west eq "" ? [port_location $in_port] : [location $west]}] 1]
  dict lappend chains $clock [list $index $west $east $start_y]
}

# Flops go to the chains of their clock, with each synchronizer's second
# stage kept right behind its first. Flops of no chain's clock join the
# chains of the first clock.
set pairs [dict merge [synchronizer_pairs] [wrapper_pairs]]
set seconds [dict values $pairs]
set pools {}
set pooled {}
foreach clock [dict keys $chains] {
  foreach inst [flop_insts $clock] {
    set name [$inst getName]
    if {$name ni $seconds && ![dict exists $pooled $name] && ![string match spare_* $name]} {
      dict lappend pools $clock [list $inst {*}[location $inst]]
      dict set pooled $name 1
    }
  }
}
foreach inst [flop_insts] {
  set name [$inst getName]
  if {$name ni $seconds && ![dict exists $pooled $name] && ![string match spare_* $name]} {
    dict lappend pools [lindex [dict keys $chains] 0] [list $inst {*}[location $inst]]
  }
}
set column [expr {round($scan_column_width * $dbu)}]

set stitched 0
dict for {clock clock_chains} $chains {
  set clock_chains [lsort -real -index 3 $clock_chains]
  set flops [lsort -integer -index 2 [expr {[dict exists $pools $clock] ? [dict get $pools $clock] : {}}]]
  set count [llength $flops]
  set bands [llength $clock_chains]
  set band 0
  foreach chain $clock_chains {
    lassign $chain index west east
    set first [expr {$band * $count / $bands}]
    set last [expr {($band + 1) * $count / $bands - 1}]
    incr band

    # west to east by columns, up one column and down the next
    set ordered {}
    foreach flop [lrange $flops $first $last] {
      lassign $flop inst x y
      set slot [expr {$x / $column}]
      set key [expr {$slot % 2 ? -$y : $y}]
      lappend ordered [list $inst $slot $key]
    }
    set ordered [lsort -integer -index 2 $ordered]
    set ordered [lsort -integer -index 1 $ordered]

    # A chain starts at a flop of its own, never at a synchronizer.
    for {set position 0} {$position < [llength $ordered]} {incr position} {
      if {![dict exists $pairs [[lindex $ordered $position 0] getName]]} {
        if {$position > 0} {
          set entry [lindex $ordered $position]
          set ordered [linsert [lreplace $ordered $position $position] 0 $entry]
        }
        break
      }
    }

    # cut between the latches, or take the ports, and thread the flops
    set out_bterm [$block findBTerm "$scan_out_port\[$index\]"]
    if {$west ne ""} {
      set net [[$west findITerm Q] getNet]
      set east_d [$east findITerm D]
      if {[$east_d getNet] ne $net} {
        error "lockup latches [$west getName] and [$east getName] are not joined directly"
      }
      $east_d disconnect
    } else {
      set net [[$block findBTerm "$scan_in_port\[$index\]"] getNet]
      set tied [$out_bterm getNet]
      $out_bterm disconnect
      if {$tied != "NULL" && [llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
        set tie [[lindex [$tied getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tied
      }
    }
    foreach entry $ordered {
      set inst [lindex $entry 0]
      set members [list $inst]
      set name [$inst getName]
      while {[dict exists $pairs $name] && [llength $members] <= [dict size $pairs]} {
        set name [dict get $pairs $name]
        lappend members [$block findInst $name]
      }
      foreach member $members {
        [$member findITerm SCD] connect $net
        set q [$member findITerm Q]
        set net [$q getNet]
        if {$net == "NULL"} {
          set net [odb::dbNet_create $block [$block makeNewNetName scan_q]]
          $q connect $net
        }
        incr stitched
      }
    }
    if {$east ne ""} {
      [$east findITerm D] connect $net
      set ends "[$west getName] to [$east getName]"
    } else {
      $out_bterm connect $net
      set ends "the ports"
    }
    puts "chain $index on $clock: [llength $ordered] flops from $ends"
  }
}
puts "scan stitch: $stitched flops on [expr {[llength $scan_chains] / 2}] chains, [dict size $pairs] synchronizers kept whole"
dict for {first second} $pairs {
  puts "  synchronizer $first then $second"
}

# scan_en tree
proc split_groups {loads fanout} {
  if {[llength $loads] <= $fanout} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set groups [expr {([llength $loads] + $fanout - 1) / $fanout}]
  set half [expr {($groups / 2) * $fanout}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
    [split_groups [lrange $sorted $half end] $fanout]]
}

# The scan flops' enables are taken back from any buffers that placement put
# on scan_en, and the tree below is built over all of them at once. Buffers
# and inverters left without loads are removed.
set root [[$block findBTerm $scan_enable_port] getNet]
set buffer_master [[ord::get_db] findMaster $scan_buffer]
set loads {}
set old_nets {}
foreach inst [flop_insts] {
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  set iterm [$inst findITerm SCE]
  set net [$iterm getNet]
  if {$net ne $root} {
    lappend old_nets $net
    $iterm disconnect
    $iterm connect $root
  }
  lappend loads [list $iterm {*}[location $inst]]
}
set old_nets [lsort -unique $old_nets]
while {[llength $old_nets] > 0} {
  set old_nets [lassign $old_nets net]
  set driver [$net getFirstOutput]
  if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1 || $driver == "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {![is_buffer $inst] && ![is_inverter $inst]} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  if {$input ne $root && $input ni $old_nets} {
    lappend old_nets $input
  }
}

set buffers 0
set depth 0
while {[llength $loads] > $scan_fanout} {
  set next {}
  foreach group [split_groups $loads $scan_fanout] {
    set buffer [odb::dbInst_create $block $buffer_master [$block makeNewInstName scan_enable_buffer]]
    set net [odb::dbNet_create $block [$block makeNewNetName scan_enable]]
    set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach load $group {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm X] connect $net
    [$buffer findITerm A] connect $root
    lappend next [list [$buffer findITerm A] $x $y]
    incr buffers
  }
  set loads $next
  incr depth
}
puts "scan_en tree: $buffers buffers in $depth levels"

estimate_parasitics -placement
save_stage 5_stitch
