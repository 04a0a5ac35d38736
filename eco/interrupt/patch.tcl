# Completion interrupt on release 1.1's routed top
#
# The base is the top's final database. The patched RTL's netlist gives the
# cones of the new registers and of the changed read data, which are copied
# in beside the slave with every other cell locked, and routed incrementally.

source [file join [file dirname [info script]] .. .. flow common.tcl]

set eco_dir [file dirname [file normalize [info script]]]
set base $::env(BASE)
set netlist $build/synth/qra_top.v
set report $build/9_2_patch.rpt
set name_prefix eco_irq_

read_libraries
read_db $base/10_final.odb
set block [ord::get_db_block]
set db [ord::get_db]
file delete $report

proc note {line} {
  set channel [open $::report a]
  puts $channel $line
  close $channel
  puts $line
}

# cones
# The list of new registers, gates and edge nets comes from the two netlists.
exec python3 $eco_dir/cones.py $netlist $base/../qra_top/synth/qra_top.v \
  [lindex [dict get $corner_libs slow] 0] $build/cones.tcl
source $build/cones.tcl
if {[llength $cone_new_registers] != 10} {
  error "the patched RTL adds [llength $cone_new_registers] registers, not the 10 of the plan"
}

# cells and nets before the change
proc cell_table {} {
  set cells {}
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc net_table {} {
  set nets {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}
set cells_before [cell_table]
set nets_before [net_table]

# The router keeps the routed nets and takes up only those whose wires are
# destroyed below.
foreach {layer adjustment} $grt_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

proc is_fill {inst} {
  return [string match sg13g2_fill_* [[$inst getMaster] getName]]
}

proc is_diode {inst} {
  return [expr {[[$inst getMaster] getName] eq "sg13g2_antennanp"}]
}

proc driven_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# loads of a net, diodes aside
proc loads {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_diode [$iterm getInst]]} {
      lappend result $iterm
    }
  }
  return $result
}

# The database keeps the brackets of a flattened name escaped, as the
# netlist reader left them (u_ahb.sizes\[1\]), while the netlist's own
# names have them plain.
proc db_name {name} {
  return [regsub -all {([][])} $name {\\\1}]
}

proc new_net {name {type SIGNAL}} {
  set net [odb::dbNet_create $::block $name]
  if {$net == "NULL"} {
    error "net $name exists already"
  }
  $net setSigType $type
  return $net
}

proc new_inst {master name} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$inst == "NULL"} {
    error "cell $name exists already"
  }
  return $inst
}

# irq pin
# It goes on the south edge one pitch east of the last AHB pin, on the same
# layer and with the same shape.
set ahb_pins {}
foreach bterm [$block getBTerms] {
  if {[string match ahb_* [$bterm getName]]} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    lappend ahb_pins [list [$box xMin] $box]
  }
}
set ahb_pins [lsort -integer -index 0 $ahb_pins]
set last [lindex $ahb_pins end 1]
set pitch [expr {[$last xMin] - [lindex $ahb_pins end-1 0]}]
foreach bterm [$block getBTerms] {
  if {[string match mbist_* [$bterm getName]]} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    if {[$box xMin] < [$last xMin] + 2 * $pitch} {
      error "no room for irq between the AHB pins and [$bterm getName]"
    }
  }
}
set irq_net [new_net irq]
set irq_bterm [odb::dbBTerm_create $irq_net irq]
$irq_bterm setIoType OUTPUT
$irq_bterm setSigType SIGNAL
set irq_pin [odb::dbBPin_create $irq_bterm]
odb::dbBox_create $irq_pin [$last getTechLayer] [expr {[$last xMin] + $pitch}] [$last yMin] \
  [expr {[$last xMax] + $pitch}] [$last yMax]
$irq_pin setPlacementStatus FIRM
note "irq pin: [[$last getTechLayer] getName] at x [expr {([$last xMin] + $pitch) / 1000.0}] um, one pitch east of the last AHB pin"

# signals at the cones' edge
# A port is taken behind its input buffer, a register at its output. A
# named gate that the database already holds (the reset bypass) is used as
# it is.
set edge_nets {}
foreach leaf $cone_leaves {
  lassign $leaf net kind name pin
  switch $kind {
    port {
      set port_net [[$block findBTerm $name] getNet]
      set buffers [loads $port_net]
      if {[llength $buffers] == 1 && [string match sg13g2_buf_* [[[[lindex $buffers 0] getInst] getMaster] getName]]} {
        dict set edge_nets $net [driven_net [[lindex $buffers 0] getInst]]
      } else {
        dict set edge_nets $net $port_net
      }
    }
    register - macro {
      set inst [$block findInst [db_name $name]]
      if {$inst == "NULL"} {
        error "$kind $name of the patched netlist is not in the database"
      }
      dict set edge_nets $net [[$inst findITerm $pin] getNet]
    }
  }
}

# new registers
# Each is a mux-D scan flop, named as in the patched netlist.
set scan_master $scan_flop
set new_flops {}
foreach register $cone_new_registers {
  lassign $register name master pins
  set inst [new_inst $scan_master [db_name $name]]
  lappend new_flops $inst
  set q_net [dict get $pins Q]
  if {$q_net eq "irq"} {
    set q_net u_ahb.irq
  }
  set net [new_net [db_name $q_net]]
  [$inst findITerm Q] connect $net
  dict set edge_nets [dict get $pins Q] $net
}

# gates
set gate_nets {}
proc gate_net {name} {
  global edge_nets gate_nets name_prefix
  if {[dict exists $edge_nets $name]} {
    return [dict get $edge_nets $name]
  }
  if {![dict exists $gate_nets $name]} {
    set clean [regsub -all {[^A-Za-z0-9_]} $name _]
    dict set gate_nets $name [new_net $name_prefix$clean]
  }
  return [dict get $gate_nets $name]
}

set new_gates {}
foreach gate $cone_gates {
  lassign $gate name master pins
  set existing [$block findInst [db_name $name]]
  if {![regexp {^_\d+_$} $name] && $existing != "NULL" && [[$existing getMaster] getName] eq $master} {
    foreach {pin net} $pins {
      if {[[$existing findITerm $pin] isOutputSignal]} {
        dict set edge_nets $net [[$existing findITerm $pin] getNet]
      }
    }
    note "reused: $name"
  }
}
foreach gate $cone_gates {
  lassign $gate name master pins
  set existing [$block findInst [db_name $name]]
  if {![regexp {^_\d+_$} $name] && $existing != "NULL" && [[$existing getMaster] getName] eq $master} {
    continue
  }
  set inst [new_inst $master $name_prefix[regsub -all {[^A-Za-z0-9_]} $name _]]
  lappend new_gates $inst
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [gate_net $net]
  }
}

foreach register $cone_new_registers {
  lassign $register name master pins
  set inst [$block findInst [db_name $name]]
  foreach pin {D RESET_B} {
    [$inst findITerm $pin] connect [gate_net [dict get $pins $pin]]
  }
}

# changed outputs
# Each changed AHB output keeps its output buffer, which now takes the new
# cone. irq gets an output buffer like the other AHB outputs.
set output_master sg13g2_buf_1
foreach port $cone_changed_ports {
  set port_net [[$block findBTerm $port] getNet]
  set cone_net [gate_net $port]
  if {$port eq "irq"} {
    set buffer [new_inst $output_master ${name_prefix}output_irq]
    lappend new_gates $buffer
    [$buffer findITerm A] connect $cone_net
    [$buffer findITerm X] connect $port_net
    continue
  }
  set driver [[$port_net getFirstOutput] getInst]
  if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    error "$port has no output buffer"
  }
  [$driver findITerm A] disconnect
  [$driver findITerm A] connect $cone_net
}

# new cells
# Each new cell starts at the mean place of the cells it connects to, and a
# few rounds let the new cells pull on each other. The legalizer then finds
# free sites for them beside the slave's cells.
set new_cells [concat $new_flops $new_gates]
set new_names {}
foreach inst $new_cells {
  dict set new_names [$inst getName] 1
}

proc neighbour_place {inst places} {
  set xs 0
  set ys 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      set name [[$other getInst] getName]
      if {$name eq [$inst getName] || [is_diode [$other getInst]]} {
        continue
      }
      if {[dict exists $places $name]} {
        lassign [dict get $places $name] x y
      } elseif {![dict exists $::new_names $name]} {
        lassign [[$other getInst] getLocation] x y
      } else {
        continue
      }
      incr xs $x
      incr ys $y
      incr count
    }
    foreach bterm [$net getBTerms] {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      incr xs [$box xMin]
      incr ys [$box yMin]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$xs / $count}] [expr {$ys / $count}]]
}

set places {}
for {set round 0} {$round < 4} {incr round} {
  foreach inst $new_cells {
    set place [neighbour_place $inst $places]
    if {$place ne ""} {
      dict set places [$inst getName] $place
    }
  }
}
foreach inst $new_cells {
  if {![dict exists $places [$inst getName]]} {
    error "new cell [$inst getName] has no placed neighbour"
  }
  $inst setLocation {*}[dict get $places [$inst getName]]
  $inst setPlacementStatus PLACED
}

proc distance {inst_a inst_b} {
  lassign [$inst_a getLocation] xa ya
  lassign [$inst_b getLocation] xb yb
  return [expr {abs($xa - $xb) + abs($ya - $yb)}]
}

proc nearest {inst candidates} {
  set best ""
  foreach candidate $candidates {
    set length [distance $inst $candidate]
    if {$best eq "" || $length < $best_length} {
      set best $candidate
      set best_length $length
    }
  }
  return $best
}

# fanout
# Liberty's fanout limit of 8 binds every net. Where the new loads overload
# a net at the cones' edge, they move to a buffer of their own, driven from
# that net or from a buffered copy of it with a free load.
set max_fanout 8
set fanout_master sg13g2_buf_2
set fanout_count 0

proc buffered_copies {net} {
  set copies [list $net]
  set queue [list $net]
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [loads $current] {
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![dict exists $::new_names [$inst getName]]} {
        set out [driven_net $inst]
        if {$out != "NULL" && $out ni $copies} {
          lappend copies $out
          lappend queue $out
        }
      }
    }
  }
  return $copies
}

set edge_net_list [lsort -unique [dict values $edge_nets]]
foreach net $edge_net_list {
  if {[string match "u_ahb.irq*" [$net getName]] || [string match "u_ahb.compute_reset_seen" [$net getName]] ||
      [string match "u_ahb.u_compute_reset_sync.*" [$net getName]]} {
    continue
  }
  set new_loads {}
  foreach iterm [loads $net] {
    if {[dict exists $new_names [[$iterm getInst] getName]]} {
      lappend new_loads $iterm
    }
  }
  if {[llength [loads $net]] <= $max_fanout || [llength $new_loads] == 0} {
    continue
  }
  set groups [expr {([llength $new_loads] + $max_fanout - 1) / $max_fanout}]
  set old_loads [expr {[llength [loads $net]] - [llength $new_loads]}]
  set source ""
  foreach copy [buffered_copies $net] {
    set free [expr {$max_fanout - [llength [loads $copy]]}]
    if {$copy eq $net} {
      set free [expr {$max_fanout - $old_loads}]
    }
    if {$free >= $groups} {
      set source $copy
      break
    }
  }
  if {$source eq ""} {
    error "no copy of [$net getName] has $groups free loads for the new cells"
  }
  set sorted [lsort -command {apply {{a b} {
    expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}
  }}} $new_loads]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $sorted [expr {$group * $max_fanout}] [expr {($group + 1) * $max_fanout - 1}]]
    set buffer [new_inst $fanout_master ${name_prefix}fanout_$fanout_count]
    set out [new_net ${name_prefix}fanout_net_$fanout_count]
    incr fanout_count
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $out
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $out
    }
    dict set new_names [$buffer getName] 1
    lappend new_gates $buffer
    lappend new_cells $buffer
    set place [neighbour_place $buffer {}]
    $buffer setLocation {*}$place
    $buffer setPlacementStatus PLACED
  }
  note "fanout: [llength $new_loads] new loads of [$net getName] on $groups buffers from [$source getName]"
}

# clock
# Liberty's fanout limit binds the hclk tree too, and every leaf drives 7
# or 8 flops. The new flops get two leaf buffers of their own, each hung on
# a branch net of the tree that has a free load, nearest first.
set hclk_nets {}
set leaf_parents {}
set leaf_master ""
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![string match *hclk [$net getName]]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver == "NULL"} {
    continue
  }
  set flop_sinks 0
  foreach iterm [loads $net] {
    if {[[[$iterm getInst] getMaster] findMTerm CLK] != "NULL"} {
      incr flop_sinks
    }
  }
  if {$flop_sinks > 0} {
    set leaf_master [[[$driver getInst] getMaster] getName]
    dict set leaf_parents [[[[$driver getInst] findITerm A] getNet] getName] 1
  }
}
foreach name [dict keys $leaf_parents] {
  set net [$block findNet $name]
  if {[llength [loads $net]] < $max_fanout} {
    lappend hclk_nets $net
  }
}
set flops_by_x [lsort -command {apply {{a b} {
  expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
}}} $new_flops]
set half [expr {[llength $flops_by_x] / 2}]
set clock_groups [list [lrange $flops_by_x 0 [expr {$half - 1}]] [lrange $flops_by_x $half end]]
set clock_buffers {}
foreach group $clock_groups index {0 1} {
  set buffer [new_inst $leaf_master clkbuf_leaf_${name_prefix}${index}_hclk]
  set out [new_net clknet_leaf_${name_prefix}${index}_hclk CLOCK]
  [$buffer findITerm X] connect $out
  foreach flop $group {
    [$flop findITerm CLK] connect $out
  }
  dict set new_names [$buffer getName] 1
  set xs 0
  set ys 0
  foreach flop $group {
    lassign [$flop getLocation] x y
    incr xs $x
    incr ys $y
  }
  $buffer setLocation [expr {$xs / [llength $group]}] [expr {$ys / [llength $group]}]
  $buffer setPlacementStatus PLACED
  set drivers {}
  foreach net $hclk_nets {
    if {[llength [loads $net]] < $max_fanout} {
      lappend drivers [[$net getFirstOutput] getInst]
    }
  }
  set driver [nearest $buffer $drivers]
  if {$driver eq ""} {
    error "no branch of the hclk tree has a free load"
  }
  [$buffer findITerm A] connect [driven_net $driver]
  lappend clock_buffers $buffer
  lappend new_cells $buffer
  note "clock: [$buffer getName] ($leaf_master) on [[driven_net $driver] getName] drives [llength $group] flops"
}

# scan
# The new flops join the hclk chain after its last flop, ahead of the
# repeaters that carry the chain to scan_out[5] at the far east of the south
# edge, in nearest-neighbour order from the last flop. Each takes the scan
# enable from a nearby net of the enable tree with a free load.
set chain_out [[$block findBTerm scan_out[5]] getNet]
set tail_pin [[$chain_out getFirstOutput] getInst]
set tail_pin [$tail_pin findITerm A]
set chain_end [$tail_pin getNet]
set repeaters 1
while {1} {
  set driver [[$chain_end getFirstOutput] getInst]
  set master [[$driver getMaster] getName]
  if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master] || [llength [loads $chain_end]] != 1} {
    break
  }
  set tail_pin [$driver findITerm A]
  set chain_end [$tail_pin getNet]
  incr repeaters
}
set previous [[$chain_end getFirstOutput] getInst]

# A new flop whose D is another new flop's Q (the synchronizer's second
# stage and the previous sample) follows that flop directly, so that no
# synchronizer stage drives the scan input of an unrelated flop.
set follows {}
foreach flop $new_flops {
  set driver [[[$flop findITerm D] getNet] getFirstOutput]
  if {$driver != "NULL" && [lsearch -exact $new_flops [$driver getInst]] >= 0} {
    dict set follows [[$driver getInst] getName] $flop
  }
}
set left {}
foreach flop $new_flops {
  if {[lsearch -exact [dict values $follows] $flop] < 0} {
    lappend left $flop
  }
}
set order {}
while {[llength $left] > 0} {
  set next [nearest $previous $left]
  set left [lsearch -all -inline -not -exact $left $next]
  while {1} {
    lappend order $next
    set previous $next
    if {![dict exists $follows [$next getName]]} {
      break
    }
    set next [dict get $follows [$next getName]]
  }
}
if {[llength $order] != [llength $new_flops]} {
  error "the scan order holds [llength $order] of [llength $new_flops] new flops"
}
set scan_in_net $chain_end
foreach flop $order {
  [$flop findITerm SCD] connect $scan_in_net
  set scan_in_net [[$flop findITerm Q] getNet]
}
$tail_pin disconnect
$tail_pin connect $scan_in_net
note "scan: [llength $order] flops between [[[$chain_end getFirstOutput] getInst] getName] and [[$tail_pin getInst] getName], the first of $repeaters cells to scan_out\[5\]: [join [lmap flop $order {$flop getName}] { }]"

set enable_nets {}
foreach inst [$block getInsts] {
  set iterm [$inst findITerm SCE]
  if {$iterm != "NULL" && [$iterm getNet] != "NULL" && ![dict exists $new_names [$inst getName]]} {
    dict set enable_nets [[$iterm getNet] getName] [$iterm getNet]
  }
}
foreach flop $order {
  set best ""
  dict for {name net} $enable_nets {
    if {[llength [loads $net]] >= $max_fanout} {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    set length [distance $flop $driver]
    if {$best eq "" || $length < $best_length} {
      set best $net
      set best_length $length
    }
  }
  if {$best eq ""} {
    error "no scan enable net has a free load"
  }
  [$flop findITerm SCE] connect $best
}

# sweep
# Gates left without loads go, with their diodes and nets, until none is
# left: the gates of the replaced read-data cones, and the two tie cells
# that have driven nothing since release 1.0.
proc is_kept {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [is_fill $inst] || [is_diode $inst] || [$master findMTerm CLK] != "NULL" ||
    [$master findMTerm GATE] != "NULL"}]
}

set swept {}
set sweeping 1
while {$sweeping} {
  set sweeping 0
  foreach inst [$block getInsts] {
    if {[is_kept $inst]} {
      continue
    }
    set outputs 0
    set dead 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      incr outputs
      set net [$iterm getNet]
      if {$net != "NULL" && ([llength [loads $net]] > 0 || [llength [$net getBTerms]] > 0)} {
        set dead 0
      }
    }
    if {$outputs == 0 || !$dead} {
      continue
    }
    set name [$inst getName]
    set net [driven_net $inst]
    if {$net != "NULL"} {
      foreach iterm [$net getITerms] {
        if {[is_diode [$iterm getInst]]} {
          lappend swept [[$iterm getInst] getName]
          odb::dbInst_destroy [$iterm getInst]
        }
      }
    }
    odb::dbInst_destroy $inst
    if {$net != "NULL"} {
      odb::dbNet_destroy $net
    }
    if {[dict exists $new_names $name]} {
      dict unset new_names $name
    } else {
      lappend swept $name
    }
    set sweeping 1
  }
}
set new_cells [lmap name [dict keys $new_names] {$block findInst $name}]
note "swept: [llength $swept] cells: [join [lsort $swept] { }]"

# legalization
# Fill is taken out only in a window around the new cells, every other cell
# is locked, and the legalizer puts the new cells on free sites. The window
# and the sites of the swept cells are filled again afterwards.
set window_margin 20000
set x_min ""
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  if {$x_min eq ""} {
    lassign [list $x $y $x $y] x_min y_min x_max y_max
  }
  set x_min [expr {min($x_min, $x)}]
  set y_min [expr {min($y_min, $y)}]
  set x_max [expr {max($x_max, $x)}]
  set y_max [expr {max($y_max, $y)}]
}
set window [list [expr {$x_min - $window_margin}] [expr {$y_min - $window_margin}] \
  [expr {$x_max + $window_margin}] [expr {$y_max + $window_margin}]]
set fill_removed 0
foreach inst [$block getInsts] {
  if {![is_fill $inst]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$x >= [lindex $window 0] && $x <= [lindex $window 2] && $y >= [lindex $window 1] && $y <= [lindex $window 3]} {
    odb::dbInst_destroy $inst
    incr fill_removed
  }
}
note "fill: $fill_removed fill cells taken out in the window [lmap value $window {expr {$value / 1000.0}}] um"

set statuses {}
foreach inst [$block getInsts] {
  if {[dict exists $new_names [$inst getName]]} {
    continue
  }
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}
filler_placement -prefix ECOFILL_ $fill_cells
check_placement -verbose
global_connect

# routing
# Every net whose pins changed, and every net of a new cell, loses its
# wires and is routed again; the rest keep theirs.
proc changed_nets {} {
  set result {}
  set now [net_table]
  dict for {name pins} $now {
    if {![dict exists $::nets_before $name] || $pins ne [dict get $::nets_before $name]} {
      lappend result $name
    }
  }
  return $result
}

proc reroute {names} {
  foreach name $names {
    set net [$::block findNet $name]
    if {$net != "NULL" && [$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::build/9_2_patch_drc.rpt \
    -bottom_routing_layer $::min_signal_layer -top_routing_layer $::max_signal_layer \
    -droute_end_iter $::droute_iterations -verbose 1
  return [detailed_route_num_drvs]
}

set routed [changed_nets]
set violations [reroute $routed]
note "routing: [llength $routed] nets routed again, router violations: $violations"

# timing
# The ECO's constraints can be read now that irq exists. Timing is judged on
# the extracted layout, each corner with its capacitance scale as in the
# final stage.
set ::clock_tree_built 1
read_sdc $sdc_file
set_wire_values
set_dont_use $dont_use

proc read_extraction {} {
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef $::build/9_2_patch.spef
  set channel [open $::build/9_2_patch.spef]
  set spef [read $channel]
  close $channel
  foreach {corner scale} $::capacitance_scale {
    set file $::build/9_2_patch_$corner.spef
    set channel [open $file w]
    puts -nonewline $channel [regsub {\*C_UNIT 1 PF} $spef "*C_UNIT $scale PF"]
    close $channel
    read_spef -corner $corner $file
  }
}

proc timing_line {label} {
  set parts {}
  foreach {corner side} {slow max fast min} {
    set path [lindex [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack] 0]
    lappend parts [format "%s at %s %.3f ns" [expr {$side eq "max" ? "setup" : "hold"}] $corner [get_property $path slack]]
  }
  lappend parts [format "limit violations: slew %d, capacitance %d, fanout %d" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
  note "$label: [join $parts {, }]"
}

proc worst_slack {side} {
  return [get_property [lindex [find_timing_paths -path_delay $side -sort_by_slack] 0] slack]
}

read_extraction
timing_line "timing after the first route"
foreach {corner side} {slow max fast min} {
  report_checks -path_delay $side -scenes $corner -format end -group_path_count 10 -digits 3 >> $report
}

# repair
# Only the new cells and their nets may change: every other cell and the
# clock nets are held. A lockup latch that borrows time reads zero slack, so
# an end counts as missed only below a slack just under 0.
set missed_slack -0.0001
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
set held_nets {}
foreach net [sta::find_all_clk_nets] {
  if {![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
set cells_routed [cell_table]
set nets_routed [net_table]
global_route -start_incremental
set limit_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] +
  [sta::max_fanout_violation_count]}]
# No margin: nets that meet their limits are left as they are.
if {$limit_misses > 0} {
  repair_design
}
if {[worst_slack max] < $missed_slack} {
  repair_timing -setup -setup_margin $repair_setup_margin -skip_last_gasp
}
if {[worst_slack min] < $missed_slack} {
  repair_timing -hold -hold_margin $hold_margin
}
foreach inst $held {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

set repaired {}
dict for {name cell} [cell_table] {
  if {![dict exists $cells_routed $name] || $cell ne [dict get $cells_routed $name]} {
    lappend repaired $name
  }
}
if {[llength $repaired] > 0} {
  foreach name $repaired {
    dict set new_names $name 1
  }
  set statuses {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $repaired [$inst getName]] >= 0} {
      continue
    }
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  # The repair's cells need sites: fill around them goes first.
  set fill_near {}
  foreach name $repaired {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    foreach other [$block getInsts] {
      if {[is_fill $other]} {
        lassign [$other getLocation] fx fy
        if {abs($fx - $x) < 10000 && abs($fy - $y) < 10000} {
          dict set fill_near [$other getName] $other
        }
      }
    }
  }
  dict for {name inst} $fill_near {
    dict unset statuses $name
    odb::dbInst_destroy $inst
  }
  detailed_placement
  dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
  }
  filler_placement -prefix ECOFILL_REPAIR_ $fill_cells
  check_placement -verbose
  global_connect
  set nets_before_repair $nets_before
  set nets_before $nets_routed
  set rerouted [changed_nets]
  set nets_before $nets_before_repair
  set violations [reroute $rerouted]
  note "repair: [llength $repaired] cells added or changed, [dict size $fill_near] fill cells taken out,\
    [llength $rerouted] nets routed again, router violations: $violations"
  read_extraction
  timing_line "timing after repair"
} else {
  global_route -end_incremental
  note "repair: nothing to repair"
}

# antennas
set antennas [check_antennas -report_file $build/9_2_patch_antenna.rpt]
note "antenna violations: $antennas"
if {$violations > 0 || $antennas > 0} {
  error "the ECO left router or antenna violations"
}

# counts against the base
set added {}
set removed {}
set moved {}
set resized {}
set cells_now [cell_table]
dict for {name cell} $cells_now {
  if {[string match ECOFILL_* $name]} {
    continue
  }
  if {![dict exists $cells_before $name]} {
    lappend added $name
  } elseif {[lindex $cell 0] ne [lindex [dict get $cells_before $name] 0]} {
    lappend resized $name
  } elseif {$cell ne [dict get $cells_before $name]} {
    lappend moved $name
  }
}
set fill_gone 0
dict for {name cell} $cells_before {
  if {![dict exists $cells_now $name]} {
    if {[string match sg13g2_fill_* [lindex $cell 0]]} {
      incr fill_gone
    } else {
      lappend removed $name
    }
  }
}
set rerouted_total [llength [changed_nets]]
note "ECO: [llength $added] cells added, [llength $removed] removed, [llength $resized] resized,\
  [llength $moved] moved, $fill_gone fill cells replaced, $rerouted_total nets with new pins"
foreach kind {added removed resized moved} {
  note "$kind: [join [lsort [set $kind]] { }]"
}
if {[llength $moved] > 0 || [llength $resized] > 0} {
  error "the ECO moved or resized cells of the base: [concat $moved $resized]"
}

save_stage 9_2_patch
