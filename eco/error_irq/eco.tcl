# Error interrupt in metal only on release 1.3's routed top
#
# Every cell keeps its master, place and orientation. The new logic is made
# of spare cells: a used input leaves its tie net, a used output drives the
# new loads, and two pins of the base leave their nets (the irq flop's D and
# the A input of the ahb_hrdata[3] port buffer). The changed nets are routed
# again; nothing is added, removed, resized or moved.

source [file join [file dirname [info script]] .. .. flow common.tcl]

set eco_dir [file dirname [file normalize [info script]]]
set base $::env(BASE)
read_libraries
read_db $base/10_final.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_wire_values
set block [ord::get_db_block]
set report $build/9_2_spare_eco.rpt
file delete $report

proc note {line} {
  set channel [open $::report a]
  puts $channel $line
  close $channel
  puts $line
}

# spare map
# One row a spare, in the order of the RTL patch: its name in the map, its
# kind, its inputs and its output net. An input is a role (a net of the base
# found by its function), base: a net of the base found by a pin, or a net
# of this map. flop rows are the two hclk spare flops, whose CLK stays on
# its leaf and whose RESET_B, SCD and SCE are joined below.
set map {
  refusal_n      sg13g2_a21oi_1 {A1 role:status_busy A2 role:sizes_write B1 role:start_write} eco_refusal_n
  accept         sg13g2_inv_2   {A role:start_accept_n} eco_start_accept
  error_event    sg13g2_nor2_1  {A eco_refusal_n B eco_start_accept} eco_error_event
  clear3_n       sg13g2_nand2_1 {A role:irq_status_write B role:hwdata3} eco_clear3_n
  status3_next_n sg13g2_a21oi_1 {A1 u_ahb.irq_status[3] A2 eco_clear3_n B1 eco_error_event} eco_status3_next_n
  status3_next   sg13g2_inv_2   {A eco_status3_next_n} eco_status3_next
  status3        flop           {D eco_status3_next} u_ahb.irq_status[3]
  enable3_next   sg13g2_mux2_1  {A0 u_ahb.irq_enable[3] A1 role:hwdata3 S role:irq_enable_write} eco_enable3_next
  enable3        flop           {D eco_enable3_next} u_ahb.irq_enable[3]
  irq_next_n     sg13g2_a21oi_1 {A1 u_ahb.irq_status[3] A2 u_ahb.irq_enable[3] B1 base:irq_next} eco_irq_next_n
  irq_next       sg13g2_inv_2   {A eco_irq_next_n} eco_irq_next
  read_status3_n sg13g2_nand2_1 {A role:index_irq_status B u_ahb.irq_status[3]} eco_read_status3_n
  read_enable3_n sg13g2_nand2_1 {A role:index_irq_enable B u_ahb.irq_enable[3]} eco_read_enable3_n
  read_select3   sg13g2_nand2_1 {A eco_read_status3_n B eco_read_enable3_n} eco_read_select3
  hrdata3        sg13g2_mux2_1  {A0 base:hrdata3 A1 role:read S eco_read_select3} eco_hrdata3
}

# pins of the base that leave their nets for a net of the map
# The port buffer stays the port's driver: the read multiplexer's bit 3
# becomes A0 of the new mux, whose output takes the buffer's A.
set moves {
  irq_flop/D     eco_irq_next
  hrdata3_port/A eco_hrdata3
}

# Liberty's fanout limit, which the flow repairs the decode, reset and
# scan-enable nets to
set fanout_limit 8

# helpers
proc inst_xy {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc fanout {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr count
    }
  }
  return $count
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# A register of the base by its output net
proc register {net_name} {
  set net [$::block findNet $net_name]
  if {$net == "NULL"} {
    error "ECO: the base has no net $net_name"
  }
  return [[driver $net] getInst]
}

# The single buffer between a port and the logic
proc port_buffer {port} {
  set bterm [$::block findBTerm $port]
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "OUTPUT"} {
    return [[driver $net] getInst]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getInst]
    }
  }
}

# The port a net is buffered from, through buffers and inverters
proc source_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set iterm [driver $net]
    if {$iterm == "NULL"} {
      return ""
    }
    set inst [$iterm getInst]
    set input [$inst findITerm A]
    if {$input == "NULL" || [$input getNet] == "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# anchors of the base
set irq_flop [[driver [[[port_buffer irq] findITerm A] getNet]] getInst]
set hrdata3_port [port_buffer {ahb_hrdata[3]}]
set status_flops {}
foreach bit {0 1 2} {
  lappend status_flops [register "u_ahb.irq_status\[$bit\]"]
}
set status0 [lindex $status_flops 0]
set base_nets [dict create \
  irq_next [[$irq_flop findITerm D] getNet] \
  hrdata3 [[$hrdata3_port findITerm A] getNet] \
  reset [[$status0 findITerm RESET_B] getNet]]
set slave_xy {0 0}
foreach flop $status_flops {
  lassign [inst_xy $flop] x y
  set slave_xy [list [expr {[lindex $slave_xy 0] + $x / 3.0}] [expr {[lindex $slave_xy 1] + $y / 3.0}]]
}
note "ECO: irq flop [$irq_flop getName], ahb_hrdata\[3\] port buffer [$hrdata3_port getName],\
  irq_status flops at [format {%.1f %.1f} {*}$slave_xy] um"

# nets by function
# The base's netlist is simulated by nets.py; each role lists the nets that
# carry it, with their fanout.
set roles [dict create]
set liberty [lindex [dict get $corner_libs slow] 0]
exec python3 $eco_dir/nets.py $base/10_final.v $liberty $build/9_2_spare_eco_nets.txt
set channel [open $build/9_2_spare_eco_nets.txt]
foreach line [split [string trim [read $channel]] "\n"] {
  set role [lindex $line 0]
  set candidates {}
  foreach {name count} [lrange $line 1 end] {
    set net [$block findNet $name]
    if {$net == "NULL"} {
      error "ECO: role $role names $name, which the base's database lacks"
    }
    lappend candidates $net
  }
  dict set roles $role $candidates
  note "decode net $role: [join [lmap net $candidates {format {%s (fanout %d)} [$net getName] [fanout $net]}] {, }]"
}
close $channel

# spares
proc spare_free {inst} {
  set output [output_iterm $inst]
  return [expr {[$output getNet] == "NULL"}]
}

proc spares {master} {
  set result {}
  foreach inst [$::block getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] getName] eq $master && [spare_free $inst]} {
      lappend result $inst
    }
  }
  return $result
}

set used {}
proc take_spare {master xy {filter {}}} {
  set best "NULL"
  set best_distance 1e9
  foreach inst [spares $master] {
    if {[dict exists $::used [$inst getName]]} {
      continue
    }
    if {$filter ne "" && ![{*}$filter $inst]} {
      continue
    }
    set d [distance [inst_xy $inst] $xy]
    if {$d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  if {$best == "NULL"} {
    error "ECO: no free spare $master within the design"
  }
  dict set ::used [$best getName] 1
  $best setDoNotTouch 0
  return $best
}

proc on_hclk {inst} {
  return [expr {[source_port [[$inst findITerm CLK] getNet]] eq "hclk"}]
}

# snapshot of every net's pins, for the nets whose pins change
proc net_table {} {
  set nets {}
  foreach net [$::block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [pin_name $iterm]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}
set nets_before [net_table]
set fanout_before [dict create]

# The router keeps the routed nets and takes up only those whose wires are
# destroyed below.
foreach {layer adjustment} $grt_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# flops
# The two hclk spare flops nearest the slave's interrupt flops
note "spares chosen (row of the map, kind, spare, why):"
set flops [dict create]
foreach {name kind pins output} $map {
  if {$kind eq "flop"} {
    dict set flops $name [take_spare sg13g2_sdfrbpq_1 $slave_xy on_hclk]
  }
}
set spare_of [dict create]
dict for {name inst} $flops {
  dict set spare_of $name $inst
  note [format "%-15s %-26s %-16s %5.1f um from the irq_status flops" $name "hclk flop" [$inst getName] \
    [distance [inst_xy $inst] $slave_xy]]
}

# new nets of the map
# A register's net keeps the RTL's name, with its brackets escaped as the
# base's are.
proc odb_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}
set new_nets [dict create]
foreach {name kind pins output} $map {
  if {[$block findNet [odb_name $output]] != "NULL"} {
    error "ECO: net $output is in the base already"
  }
  dict set new_nets $output [odb::dbNet_create $block [odb_name $output]]
}

# where each net of the map is driven, once its spare is chosen
proc net_xy {net_name} {
  foreach {name kind pins output} $::map {
    if {$output eq $net_name && [dict exists $::spare_of $name]} {
      return [inst_xy [dict get $::spare_of $name]]
    }
  }
  return ""
}

# A net with room for more loads, or a spare buf_4 that takes one of its
# loads, the one nearest the new loads, and drives it and them
set buffered [dict create]
proc joinable {candidates extra xy label} {
  set best "NULL"
  set best_distance 1e9
  foreach net $candidates {
    if {[dict exists $::buffered [$net getName]]} {
      return [dict get $::buffered [$net getName]]
    }
    if {[fanout $net] + $extra > $::fanout_limit} {
      continue
    }
    set d [distance [inst_xy [[driver $net] getInst]] $xy]
    if {$d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  if {$best != "NULL"} {
    dict set ::fanout_before [$best getName] [fanout $best]
    return $best
  }
  set net [lindex $candidates 0]
  dict set ::fanout_before [$net getName] [fanout $net]
  set buffer [take_spare sg13g2_buf_4 $xy]
  set moved "NULL"
  set moved_distance 1e9
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set d [distance [inst_xy [$iterm getInst]] $xy]
      if {$d < $moved_distance} {
        set moved $iterm
        set moved_distance $d
      }
    }
  }
  set out [odb::dbNet_create $::block eco_${label}_buffered]
  set tie [[$buffer findITerm A] getNet]
  set held [$tie isDoNotTouch]
  $tie setDoNotTouch 0
  [$buffer findITerm A] disconnect
  $tie setDoNotTouch $held
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $out
  set moved_name [pin_name $moved]
  $moved disconnect
  $moved connect $out
  dict set ::buffered [$net getName] $out
  note "spare [$buffer getName]/A on [$net getName] (full at [fanout $net] loads), X drives $moved_name and the new loads on [$out getName]; A left [$tie getName]"
  return $out
}

# Spares, their tie cells and tie nets are dont_touch: a tie net is freed
# for the cut and held again.
proc connect_input {inst pin net why} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old != "NULL"} {
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  $iterm connect $net
  note [format "  %-28s %-22s left %-16s %s" [pin_name $iterm] [$net getName] \
    [expr {$old == "NULL" ? "nothing" : [$old getName]}] $why]
}

# count of new loads of each role and base net
set extra [dict create]
foreach {name kind pins output} $map {
  foreach {pin source} $pins {
    if {[string match role:* $source] || [string match base:* $source]} {
      dict incr extra $source
    }
  }
}

# gates
# Each gate is the nearest free spare of its kind to the places of the
# nets that it joins: their drivers in the base, the spares already chosen,
# and the pins of the base that it takes over.
set resolved [dict create]
proc source_net {source xy} {
  if {[dict exists $::resolved $source]} {
    return [dict get $::resolved $source]
  }
  if {[string match role:* $source]} {
    set role [string range $source 5 end]
    set net [joinable [dict get $::roles $role] [dict get $::extra $source] $xy $role]
  } elseif {[string match base:* $source]} {
    set net [dict get $::base_nets [string range $source 5 end]]
    if {![dict exists $::fanout_before [$net getName]]} {
      dict set ::fanout_before [$net getName] [fanout $net]
    }
  } else {
    set net [dict get $::new_nets $source]
  }
  dict set ::resolved $source $net
  return $net
}

foreach {name kind pins output} $map {
  if {$kind eq "flop"} {
    continue
  }
  set points {}
  foreach {pin source} $pins {
    if {[string match role:* $source]} {
      lappend points [inst_xy [[driver [lindex [dict get $roles [string range $source 5 end]] 0]] getInst]]
    } elseif {[string match base:* $source]} {
      lappend points [inst_xy [[driver [dict get $base_nets [string range $source 5 end]]] getInst]]
    } elseif {[net_xy $source] ne ""} {
      lappend points [net_xy $source]
    }
  }
  foreach {pin net_name} $moves {
    if {$net_name eq $output} {
      lappend points [inst_xy [set ::[lindex [split $pin /] 0]]]
    }
  }
  if {[llength $points] == 0} {
    set points [list $slave_xy]
  }
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0] / [llength $points]}]
    set y [expr {$y + [lindex $point 1] / [llength $points]}]
  }
  set spare [take_spare $kind [list $x $y]]
  dict set spare_of $name $spare
  note [format "%-15s %-26s %-16s %5.1f um from the centre of the %d places it joins" $name $kind [$spare getName] \
    [distance [inst_xy $spare] [list $x $y]] [llength $points]]
}

note "spare map (spare pin, net, tie left, row of the map):"
foreach {name kind pins output} $map {
  set inst [dict get $spare_of $name]
  set xy [inst_xy $inst]
  foreach {pin source} $pins {
    connect_input $inst $pin [source_net $source $xy] "$name: $source"
  }
  set out [output_iterm $inst]
  $out connect [dict get $new_nets $output]
  note [format "  %-28s %-22s drives %s" [pin_name $out] $output $name]
}
foreach {pin net_name} $moves {
  lassign [split $pin /] anchor mterm
  set inst [set $anchor]
  set iterm [$inst findITerm $mterm]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $new_nets $net_name]
  note [format "  %-28s %-22s left %s (%s of the base)" [pin_name $iterm] $net_name [$old getName] $anchor]
}

# flop resets
# The new flops are cleared by hresetn as the slave's other interrupt flops.
set reset [joinable [list [dict get $base_nets reset]] 2 [inst_xy [dict get $flops status3]] interrupt_reset]
dict for {name inst} $flops {
  connect_input $inst RESET_B $reset "$name: reset of irq_status\[0\]"
}

# scan
# The hclk chain is traced from scan_in[5]. The two flops go in after the
# chain flop nearest them: the first takes the link that fed the next flop,
# and the next flop takes the second one's Q.
proc chain {port} {
  set net [[$::block findBTerm $port] getNet]
  set links {}
  for {set step 0} {$step < 10000} {incr step} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set mterm [[$iterm getMTerm] getName]
      if {$mterm eq "SCD"} {
        set next [list flop $iterm]
        break
      }
      if {$mterm eq "A" && [string match sg13g2_buf* [[$inst getMaster] getName]]} {
        set next [list buffer $iterm]
      }
      if {$mterm eq "A" && [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
        set next [list buffer $iterm]
      }
    }
    if {$next eq "NULL"} {
      if {[llength [$net getBTerms]] > 0} {
        return $links
      }
      error "ECO: the chain from $port stops at net [$net getName]"
    }
    lassign $next kind iterm
    set inst [$iterm getInst]
    if {$kind eq "flop"} {
      lappend links [list $net $iterm]
      set net [[$inst findITerm Q] getNet]
    } else {
      set net [[output_iterm $inst] getNet]
    }
  }
  error "ECO: the chain from $port does not end"
}
set links [chain {scan_in[5]}]
note "scan: chain 5 had [llength $links] flops"
set first [dict get $flops status3]
set second [dict get $flops enable3]
set best ""
set best_distance 1e9
foreach link [lrange $links 1 end] {
  lassign $link net iterm
  set d [distance [inst_xy [$iterm getInst]] [inst_xy $first]]
  if {$d < $best_distance} {
    set best $link
    set best_distance $d
  }
}
lassign $best link_net next_scd
connect_input $first SCD $link_net "scan: after the flop that fed [pin_name $next_scd]"
connect_input $second SCD [[$first findITerm Q] getNet] "scan: after status3"
connect_input [$next_scd getInst] SCD [[$second findITerm Q] getNet] "scan: the chain goes on after enable3"

# scan enable: the SCE net of the chain's flops nearest the new ones, with room
set enables {}
foreach link $links {
  set net [[[lindex $link 1] getInst] findITerm SCE]
  lappend enables [$net getNet]
}
set enables [lsort -unique $enables]
set best_distance 1e9
set enable_net "NULL"
foreach net $enables {
  set xy [inst_xy [[driver $net] getInst]]
  if {[fanout $net] + 2 <= $fanout_limit && [distance $xy [inst_xy $first]] < $best_distance} {
    set enable_net $net
    set best_distance [distance $xy [inst_xy $first]]
  }
}
if {$enable_net == "NULL"} {
  set near [lindex [lsort -command {apply {{a b} {
    expr {[distance [inst_xy [[driver $a] getInst]] [inst_xy $::first]] <
          [distance [inst_xy [[driver $b] getInst]] [inst_xy $::first]] ? -1 : 1}
  }}} $enables] 0]
  set enable_net [joinable [list $near] 2 [inst_xy $first] scan_enable]
} else {
  dict set fanout_before [$enable_net getName] [fanout $enable_net]
}
dict for {name inst} $flops {
  connect_input $inst SCE $enable_net "$name: scan enable"
}

# fanout of every joined net
note "fanout of the joined nets, before and after:"
dict for {name count} $fanout_before {
  note [format "  %-22s %d -> %d" $name $count [fanout [$block findNet $name]]]
}
set over 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND CLOCK} && [fanout $net] > $fanout_limit} {
    if {[dict exists $fanout_before [$net getName]] || [dict exists $new_nets [$net getName]]} {
      note "ECO: [$net getName] has [fanout $net] loads"
      incr over
    }
  }
}

# routing
# Every net whose pins changed loses its wires and is routed again; the rest
# keep theirs.
proc changed_nets {before} {
  set result {}
  dict for {name pins} [net_table] {
    if {![dict exists $before $name] || $pins ne [dict get $before $name]} {
      lappend result $name
    }
  }
  return $result
}
proc reroute {label before} {
  set routed [changed_nets $before]
  foreach name $routed {
    set net [$::block findNet $name]
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::build/9_2_spare_eco_drc.rpt \
    -bottom_routing_layer $::min_signal_layer -top_routing_layer $::max_signal_layer \
    -droute_end_iter $::droute_iterations -verbose 1
  set violations [detailed_route_num_drvs]
  note "routing, $label: [llength $routed] nets whose pins changed since the base routed again\
    ([join $routed {, }]), router violations: $violations"
  set antennas [check_antennas -report_file $::build/9_2_spare_eco_antenna.rpt]
  note "antenna violations: $antennas"
  if {$violations > 0 || $antennas ne "0"} {
    error "ECO: the routing of the change is not clean"
  }
}
reroute "first pass" $nets_before
set nets_routed [net_table]

# timing on the extracted layout
proc read_extraction {} {
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef $::build/9_2_spare_eco.spef
  set channel [open $::build/9_2_spare_eco.spef]
  set spef [read $channel]
  close $channel
  foreach {corner scale} $::capacitance_scale {
    set file $::build/9_2_spare_eco_$corner.spef
    set channel [open $file w]
    puts -nonewline $channel [regsub {\*C_UNIT 1 PF} $spef "*C_UNIT $scale PF"]
    close $channel
    read_spef -corner $corner $file
  }
}
read_extraction
set ends {}
dict for {name inst} $flops {
  lappend ends [get_pins [$inst getName]/D] [get_pins [$inst getName]/SCD]
}
lappend ends [get_pins [$irq_flop getName]/D] [get_ports {ahb_hrdata[3]}]
foreach {corner side} {slow max fast min} {
  set worst [lindex [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack] 0]
  note [format "worst %s slack at %s: %.3f ns" $side $corner [get_property $worst slack]]
  foreach end $ends {
    set path [lindex [find_timing_paths -path_delay $side -scenes $corner -to $end] 0]
    if {$path ne ""} {
      note [format "  %s at %s to %s: %.3f ns" $side $corner [get_full_name $end] [get_property $path slack]]
    }
  }
}

# hold
# An end of the change short of the flow's hold margin at the fast corner
# takes a cluster's delay cell ahead of its pin, and the changed nets are
# routed again. A setup shortfall would need other spares or a buf_4; it
# stops the script.
set margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : $hold_margin}]
set short {}
foreach end [lrange $ends 0 end-1] {
  set path [lindex [find_timing_paths -path_delay min -scenes fast -to $end] 0]
  if {$path ne "" && [get_property $path slack] < $margin} {
    lappend short $end $path
  }
}
set padded 0
if {[llength $short] > 0} {
  global_route -start_incremental
}
foreach {end path} $short {
  set iterm [$block findITerm [get_full_name $end]]
  set inst [$iterm getInst]
  set delay [take_spare sg13g2_dlygate4sd3_1 [inst_xy $inst]]
  set net [$iterm getNet]
  set padded_net [odb::dbNet_create $block eco_hold_[incr padded]]
  $iterm disconnect
  $iterm connect $padded_net
  connect_input $delay A $net "hold: [format %.3f [get_property $path slack]] ns at [get_full_name $end]"
  [output_iterm $delay] connect $padded_net
  $delay setDoNotTouch 1
  note "  [pin_name [output_iterm $delay]] drives [get_full_name $end] on [$padded_net getName]"
}
if {$padded > 0} {
  reroute "after $padded delay cells" $nets_routed
  read_extraction
  foreach end $ends {
    set path [lindex [find_timing_paths -path_delay min -scenes fast -to $end] 0]
    if {$path ne ""} {
      note [format "  min at fast to %s: %.3f ns" [get_full_name $end] [get_property $path slack]]
    }
  }
}
foreach end $ends {
  foreach {corner side} {slow max} {
    set path [lindex [find_timing_paths -path_delay $side -scenes $corner -to $end] 0]
    if {$path ne "" && [get_property $path slack] < 0} {
      error "ECO: setup missed at [get_full_name $end]"
    }
  }
}

foreach {corner side} {slow max fast min} {
  report_checks -path_delay $side -scenes $corner -to $ends -group_path_count 8 -format end -digits 3 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

if {$over > 0} {
  error "ECO: $over joined nets over the fanout limit"
}

# The used spares are held again, as logic of the layout now.
dict for {name value} $used {
  [$block findInst $name] setDoNotTouch 1
}
save_stage 9_2_spare_eco
