# Top clock: trunk and taps to the tiles, trees of the top's own sinks,
# SRAM hold, then timing repair

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/clock_balance.tcl

read_libraries
read_db $build/6_place.odb
read_sdc $sdc_file
set_wire_values
set_dont_use $dont_use
foreach {layer resistance capacitance} $layer_rc {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ports
# test_mode is under case analysis in the flow, which buffer_ports skips.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
insert_buffer -buffer_cell $port_buffer -net [get_nets -of_objects [get_ports test_mode]] \
  -buffer_name port_buffer -net_name port_buffer_net
detailed_placement

proc micron {value} {
  return [expr {double($value) / $::dbu}]
}

proc iterm_location {iterm} {
  set box [$iterm getBBox]
  return [list [micron [expr {([$box xMin] + [$box xMax]) / 2}]] [micron [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# A buffer of the trunk, placed by hand. Repeaters are numbered along
# their run, and each output net is named after its buffer.
proc trunk_buffer {master name x y input} {
  set block [ord::get_db_block]
  if {[$block findInst $name] != "NULL"} {
    set index 0
    while {[$block findInst ${name}_$index] != "NULL"} {
      incr index
    }
    set name ${name}_$index
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  lappend ::trunk_insts $inst
  return $net
}

# Repeaters from x0 to x1 along the trunk, the last one at x1
proc trunk_run {input x0 x1 y name} {
  set steps [expr {max(1, int(ceil(abs($x1 - $x0) / $::clock_trunk_spacing)))}]
  set net $input
  for {set step 1} {$step <= $steps} {incr step} {
    set x [expr {$x0 + ($x1 - $x0) * $step / double($steps)}]
    set net [trunk_buffer $::clock_trunk_buffer $name $x $y $net]
  }
  return $net
}

# sinks of clk
# The port's net feeds the run gate and the wake set, and the gate's output
# feeds everything else: the tiles, and the SRAMs, flops and clock gates of
# the top.
set clock_net [[$block findBTerm clk] getNet]
set gate [run_gate clk]
if {$gate eq ""} {
  error "clk has no run gate"
}
set gate_clock [$gate findITerm CLK]
set run_net [[$gate findITerm GCLK] getNet]
set wake_sinks {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  if {[$iterm getInst] ne $gate} {
    lappend wake_sinks [list $iterm {*}[iterm_location $iterm]]
  }
  $iterm disconnect
}
set tiles {}
set top_sinks {}
foreach iterm [$run_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock] && [$master getName] ne $sram_master} {
    lappend tiles [list $iterm {*}[iterm_location $iterm]]
  } else {
    lappend top_sinks [list $iterm {*}[iterm_location $iterm]]
  }
  $iterm disconnect
}
set tiles [lsort -real -index 1 $tiles]
puts "clk sinks: run gate [$gate getName], [llength $wake_sinks] flops of the wake set,\
  [llength $tiles] tiles and [llength $top_sinks] flops, SRAMs and clock gates of the top behind the gate"

# trunk
# An ungated feed runs from the port west along the north strip to the run
# gate, which stands in the wake set's region at the middle of the strip.
# From the gate the trunk runs on east to the middle of the tile row, where
# the tiles' branch splits into a west and an east half, each ending in a
# node above its middle tile, which drives a tap above each tile's clock
# pin. The groups of the top's own sinks branch off at the gate, so that
# delay can be added to the tiles' branch alone.
set tile_top 0
foreach tile $tiles {
  set tile_top [expr {max($tile_top, [micron [[[[lindex $tile 0] getInst] getBBox] yMax]])}]
}
set trunk_y [expr {$tile_top + $clock_trunk_offset}]
set trunk_insts {}
lassign [iterm_location [lindex [$clock_net getBTerms] 0]] port_x port_y
lassign [iterm_location $gate_clock] gate_x gate_y
set tile_xs [lmap tile $tiles {lindex $tile 1}]
set middle_x [expr {([lindex $tile_xs 0] + [lindex $tile_xs end]) / 2.0}]
set feed_net [trunk_run $clock_net $port_x $gate_x $trunk_y clock_feed]
$gate_clock connect $feed_net
set run_root [trunk_buffer $clock_trunk_buffer clock_run_root $gate_x $trunk_y $run_net]
set tile_run [trunk_run $run_root $gate_x $middle_x $trunk_y clock_tile_run]
set tile_root [trunk_buffer $clock_trunk_buffer clock_tile_root $middle_x $trunk_y $tile_run]

set half [expr {[llength $tiles] / 2}]
set index 0
foreach {side members} [list west [lrange $tiles 0 [expr {$half - 1}]] east [lrange $tiles $half end]] {
  set xs [lmap tile $members {lindex $tile 1}]
  set node_x [lindex $xs [expr {[llength $xs] / 2}]]
  set split [trunk_buffer $clock_trunk_buffer clock_${side}_split $middle_x $trunk_y $tile_root]
  set node [trunk_run $split $middle_x $node_x $trunk_y clock_${side}_half]
  foreach tile $members {
    lassign $tile iterm x y
    $iterm connect [trunk_buffer $clock_tap_buffer clock_tap_$index $x $trunk_y $node]
    incr index
  }
}

# The top's sinks west of the tile row form two groups, north and south of
# their middle, whose trees are balanced against the tiles each on its own.
# Any sinks in the strips above or below the tiles form a group on each
# side of the middle. Each group is reached by a run along the trunk and a
# run down to its middle, where its driver stands with a second buffer, so
# that the balance always has two cells to size.
# A clock gate of the top is a group of its own, whose run ends at the
# gate's clock pin, so that the flops behind it are balanced against the
# tiles through its driver like any other group. The tree below the gate is
# built with the others.
# The wake set is one more group, reached from the feed ahead of the run
# gate, and balanced against the tiles like the others.
set row_west [micron [[[[lindex $tiles 0 0] getInst] getBBox] xMin]]
set west_ys [lsort -real [lmap sink $top_sinks {expr {[lindex $sink 1] < $row_west ? [lindex $sink 2] : [continue]}}]]
set west_middle [lindex $west_ys [expr {[llength $west_ys] / 2}]]
set groups {}
set gated_nets {}
set gates 0
foreach sink $top_sinks {
  lassign $sink iterm x y
  set inst [$iterm getInst]
  if {[is_clock_gate $inst]} {
    dict lappend groups gate_$gates $sink
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
        lappend gated_nets [[$output getNet] getName]
      }
    }
    puts "group gate_$gates: clock gate [$inst getName]"
    incr gates
  } elseif {$x < $row_west} {
    dict lappend groups [expr {$y < $west_middle ? "west_south" : "west_north"}] $sink
  } elseif {$x < $middle_x} {
    dict lappend groups strip_west $sink
  } else {
    dict lappend groups strip_east $sink
  }
}
set sources [dict map {group sinks} $groups {set run_root}]
dict set groups wake $wake_sinks
dict set sources wake $feed_net
set tree_nets {}
dict for {group sinks} $groups {
  set x [mean [lmap sink $sinks {lindex $sink 1}]]
  set y [mean [lmap sink $sinks {lindex $sink 2}]]
  set start [trunk_buffer $clock_trunk_buffer clock_${group}_root $gate_x $trunk_y [dict get $sources $group]]
  set net [trunk_run $start $gate_x $x $trunk_y clock_${group}_run]
  set steps [expr {int(ceil(abs($trunk_y - $y) / $clock_trunk_spacing))}]
  for {set step 1} {$step < $steps} {incr step} {
    set net [trunk_buffer $clock_trunk_buffer clock_${group}_run $x [expr {$trunk_y + ($y - $trunk_y) * $step / double($steps)}] $net]
  }
  set net [trunk_buffer $clock_trunk_buffer clock_group_$group $x $y $net]
  set net [trunk_buffer $clock_trunk_buffer clock_balance_$group $x $y $net]
  foreach sink $sinks {
    [lindex $sink 0] connect $net
  }
  lappend tree_nets [$net getName]
  puts [format "group %s: %d sinks about (%.0f, %.0f)" $group [llength $sinks] $x $y]
}
puts "trunk: [llength $trunk_insts] buffers at y [format %.1f $trunk_y]"
detailed_placement
foreach inst $trunk_insts {
  set_dont_touch [get_cells [$inst getName]]
}

# trees of the groups and of hclk
# The tree builder is given the wire of the upper layers, which the trees'
# longer nets are routed on.
set_wire_rc -clock -layer $clock_wire_layer
lappend tree_nets [[[$block findBTerm hclk] getNet] getName] {*}$gated_nets
clock_tree_synthesis -clk_nets $tree_nets -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew -no_timing
set_propagated_clock [all_clocks]

# The buffers of a gated tree join the gate's placement region, if it has
# one, because the legalizer would otherwise push them out of the region and
# away from the flops that they drive.
proc join_tree {net group} {
  set added 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set output [$inst findITerm X]
    if {![$iterm isInputSignal] || $output == "NULL" || [$inst getGroup] != "NULL"} {
      continue
    }
    $group addInst $inst
    incr added [expr {1 + [join_tree [$output getNet] $group]}]
  }
  return $added
}

foreach name $gated_nets {
  set net [$block findNet $name]
  set group [[[$net getFirstOutput] getInst] getGroup]
  if {$group != "NULL"} {
    puts "gated tree of $name: [join_tree $net $group] buffers join group [$group getName]"
  }
}

# balance
# Estimates on the placement take the trunk for far slower than its routes
# on Metal5 turn out, so the balance is struck on global routes, and each
# change is routed again before it is timed.
foreach {layer adjustment} $grt_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $grt_congestion_iterations -allow_congestion
estimate_parasitics -global_routing
global_route -start_incremental

proc refresh {} {
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -start_incremental
}

balance_taps
balance_groups
global_route -end_incremental
detailed_placement
set_wire_values

# Port budgets follow the tree from here on.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin

# SRAM inputs
# Their hold time is near 1 ns at the slow corner. Each input is traced back
# through buffers and inverters to the net of the cell that drives it, and a
# delay cell goes ahead of all the branches of that net that lead to SRAMs,
# so that the address and data registers are padded once ahead of their
# fan-out to the banks. Hold is judged on global routes here, because the
# placement's estimate took the BIST bus, whose runs to the channels go on
# the upper layers, for 0.25 ns slower than its routes. Slew is repaired
# before each judgement, since the buffers that it adds speed the paths up.
proc is_repeater {inst} {
  set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
  return [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
}

proc hold_slack {pin} {
  set path [lindex [find_timing_paths -to $pin -path_delay min] 0]
  return [expr {$path eq "" ? 1e9 : [get_property $path slack]}]
}

set branches {}
set sram_pins {}
set bus_drivers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || [$iterm isClocked] || $net == "NULL" ||
        [$net getSigType] ne "SIGNAL" || [$net getFirstOutput] == "NULL"} {
      continue
    }
    set entry $iterm
    while {[set driver [$net getFirstOutput]] != "NULL" && [is_repeater [$driver getInst]]} {
      set entry [[$driver getInst] findITerm A]
      set net [$entry getNet]
    }
    set name "[[$entry getInst] getName]/[[$entry getMTerm] getName]"
    if {[set driver [$net getFirstOutput]] != "NULL" &&
        [regexp $mbist_cells [string map {\\ {}} [[$driver getInst] getName]]]} {
      dict set bus_drivers [$net getName] [$driver getInst]
    }
    if {![dict exists $branches [$net getName]] || $name ni [dict get $branches [$net getName]]} {
      dict lappend branches [$net getName] $name
    }
    dict lappend sram_pins [$net getName] "[$inst getName]/[[$iterm getMTerm] getName]"
  }
}

global_route -congestion_iterations $grt_congestion_iterations -allow_congestion
estimate_parasitics -global_routing
set padded 0
for {set round 0} {$round < 4} {incr round} {
  set short {}
  dict for {net pins} $sram_pins {
    if {[tcl::mathfunc::min {*}[lmap pin $pins {hold_slack [get_pins $pin]}]] < $sram_hold_margin} {
      lappend short $net
    }
  }
  if {[llength $short] == 0} {
    break
  }
  foreach net $short {
    # The BIST bus's entry buffers are kept from repair, and freed while the
    # delay cell goes in ahead of them.
    set loads [get_pins [dict get $branches $net]]
    set held {}
    foreach pin $loads {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend held $inst
      }
    }
    # A bit of the BIST bus is delayed beside its flop, ahead of the runs
    # to the four channels.
    set options {}
    if {[dict exists $bus_drivers $net]} {
      set box [[dict get $bus_drivers $net] getBBox]
      lappend options -location [list [micron [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [micron [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
    # The delay cell is kept as it is, or the slew repair below would size
    # it up into a buffer.
    set delay [insert_buffer -buffer_cell $sram_hold_cell -load_pins $loads -buffer_name sram_hold \
      -net_name sram_hold_net {*}$options]
    set_dont_touch $delay
    foreach inst $held {
      $inst setDoNotTouch 1
    }
    incr padded
  }
  detailed_placement
  global_route -congestion_iterations $grt_congestion_iterations -allow_congestion
  estimate_parasitics -global_routing
  repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
  detailed_placement
  global_route -congestion_iterations $grt_congestion_iterations -allow_congestion
  estimate_parasitics -global_routing
  puts "SRAM hold, round $round: [llength $short] of [dict size $sram_pins] nets padded"
}
puts "SRAM hold: $padded delay cells ahead of [llength [concat {*}[dict values $sram_pins]]] pins on [dict size $sram_pins] nets"

# The BIST bus, once padded, is kept from the repairs that follow. The
# sizing of the setup repair on the routes otherwise sped up its repeaters
# and took 0.1 ns of its hold margin, which hold repair then paid back on
# each branch.
proc keep_tree {net} {
  set kept 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![is_repeater $inst] || [set output [$inst findITerm X]] == "NULL" ||
        [$output getNet] == "NULL"} {
      continue
    }
    $inst setDoNotTouch 1
    incr kept [expr {1 + [keep_tree [$output getNet]]}]
  }
  return $kept
}

set kept 0
foreach name [dict keys $bus_drivers] {
  incr kept [keep_tree [$block findNet $name]]
}
puts "BIST bus: $kept repeaters and delay cells kept from repair"
estimate_parasitics -placement

# repair
repair_timing -setup -setup_margin $repair_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -min -digits 3
report_stage 7_cts
save_stage 7_cts
