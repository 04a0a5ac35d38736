# Timing and hclk tree figures of a routed top, for the ECO's before-and-after
# table. FIGURES_DB names the database and its extracted parasitics, and
# SIGNOFF_MODE the mode of the constraints (func or shift).

source [file join [file dirname [info script]] .. .. flow common.tcl]

set database $::env(FIGURES_DB)
set mode $::env(SIGNOFF_MODE)
read_libraries
read_db $database.odb
set ::clock_tree_built 1
read_sdc $sdc_file
foreach corner [dict keys $capacitance_scale] {
  read_spef -corner $corner ${database}_$corner.spef
}

set lines {}
foreach {corner side} {slow max fast min} {
  set path [lindex [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack] 0]
  lappend lines [format "%s %s slack at %s: %.3f ns" $mode [expr {$side eq "max" ? "setup" : "hold"}] \
    $corner [get_property $path slack]]
}

# hclk arrivals at the flops, slow corner, midway between early and late
if {$mode eq "func"} {
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins -clock [get_clocks hclk]] {
    set cell [get_cells -of_objects $pin]
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      continue
    }
    with_output_to_variable text {report_arrival -scene slow -digits 4 $pin}
    if {[regexp {\(hclk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      dict set arrivals [get_full_name $cell] [expr {($early + $late) / 2.0}]
    }
  }
  if {[dict size $arrivals] == 0} {
    error "no flop has an hclk arrival"
  }
  set values [dict values $arrivals]
  set first [tcl::mathfunc::min {*}$values]
  set last [tcl::mathfunc::max {*}$values]
  lappend lines [format "hclk insertion at slow: %.3f to %.3f ns over %d flops, skew %.3f ns" \
    $first $last [dict size $arrivals] [expr {$last - $first}]]

  # port registers: flops that AHB inputs reach and flops that reach AHB outputs
  set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hwdata[*] ahb_hready}]
  set ahb_outputs [get_ports {ahb_hrdata[*]}]
  set port_flops {}
  foreach pin [get_fanout -from $ahb_inputs -endpoints_only -flat] {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $arrivals $name]} {
      dict set port_flops $name 1
    }
  }
  foreach pin [get_fanin -to $ahb_outputs -startpoints_only -flat] {
    if {![get_property $pin is_port]} {
      set name [get_full_name [get_cells -of_objects $pin]]
      if {[dict exists $arrivals $name]} {
        dict set port_flops $name 1
      }
    }
  }
  # The ECO's own flops are given apart from release 1.1's.
  set new_flops {u_ahb.irq* u_ahb.compute_reset_seen* u_ahb.u_compute_reset_sync.*}
  foreach group {released new} {
    set values {}
    foreach name [dict keys $port_flops] {
      set is_new 0
      foreach pattern $new_flops {
        if {[string match $pattern $name]} {
          set is_new 1
        }
      }
      if {$is_new == ($group eq "new")} {
        lappend values [dict get $arrivals $name]
      }
    }
    if {[llength $values] == 0} {
      continue
    }
    set sum 0.0
    foreach value $values {
      set sum [expr {$sum + $value}]
    }
    lappend lines [format "AHB port registers (%s) at slow: mean %.3f ns, %.3f to %.3f ns over %d flops" \
      $group [expr {$sum / [llength $values]}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
      [llength $values]]
  }
  set irq_flop [get_cells -quiet {u_ahb.irq$_DFF_PN0_}]
  if {[llength $irq_flop] > 0} {
    lappend lines [format "irq flop at slow: %.3f ns" [dict get $arrivals [get_full_name $irq_flop]]]
  }
}
# global routing of the whole level from scratch, for its overflow, as in
# the top's global-route stage; nothing is saved
if {$mode eq "func"} {
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set_routing_layers -signal $signal_layers -clock $clock_layers
  foreach {layer adjustment} $grt_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  with_output_to_variable text {
    global_route -congestion_iterations $grt_congestion_iterations -allow_congestion -verbose
  }
  if {![regexp {Routed nets: (\d+)} $text -> routed] || $routed == 0 ||
      ![regexp {\nTotal\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+) /\s+(\d+) /\s+(\d+)} $text -> horizontal vertical total]} {
    error "global routing routed no net or printed no congestion report"
  }
  regexp {Tightest area [^:]*: (\d+)%} $text -> tightest
  lappend lines "global route from scratch: $routed nets, overflow $total (horizontal $horizontal, vertical $vertical), tightest area $tightest%"
}

set channel [open $::env(FIGURES_OUT) w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
