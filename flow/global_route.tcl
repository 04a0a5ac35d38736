# Global route, timing repair on its wires and antenna repair

source [file join [file dirname [info script]] common.tcl]

read_libraries
read_db $build/7_cts.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_wire_values
set_dont_use $dont_use
foreach {layer resistance capacitance} $layer_rc {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}

# Each input gets a diode beside its port buffer. The top's wire to the pin
# is drawn after the tile's metal, and the diode guards the gate behind it.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $antenna_diode]
set diodes 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set load [lindex [$net getITerms] 0]
  if {$load eq ""} {
    continue
  }
  set diode [odb::dbInst_create $block $diode_master input_diode_$diodes]
  [$diode findITerm A] connect $net
  $diode setLocation {*}[[$load getInst] getLocation]
  $diode setPlacementStatus PLACED
  incr diodes
}
puts "input diodes: $diodes"

# Each net across a hardened block's edge gets a diode beside the block's
# input pin, or beside each gate that a block's output drives, because the
# antenna check sees the block only through its abstract. Nets between two
# blocks meet only the blocks' own port cells and are left alone.
if {[info exists block_diodes] && $block_diodes} {
  set block_pins 0
  set gate_pins 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set inputs {}
    set outputs {}
    set gates {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] && [$master getName] ne $sram_master} {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        } elseif {[$iterm isOutputSignal]} {
          lappend outputs $iterm
        }
      } elseif {![$master isBlock] && [$iterm isInputSignal] && [$master getName] ne $antenna_diode} {
        lappend gates $iterm
      }
    }
    set between_blocks [expr {[llength $outputs] > 0 && [llength $gates] == 0 && [llength [$net getBTerms]] == 0}]
    if {[llength $inputs] + [llength $outputs] == 0 || $between_blocks} {
      continue
    }
    set places {}
    foreach iterm $inputs {
      set box [$iterm getBBox]
      lappend places [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      incr block_pins
    }
    if {[llength $outputs] > 0} {
      foreach iterm $gates {
        lappend places [[$iterm getInst] getLocation]
        incr gate_pins
      }
    }
    foreach place $places {
      set diode [odb::dbInst_create $block $diode_master block_diode_$diodes]
      [$diode findITerm A] connect $net
      $diode setLocation {*}$place
      $diode setPlacementStatus PLACED
      incr diodes
    }
  }
  puts "block diodes: $block_pins beside block inputs, $gate_pins beside gates that blocks drive"
}
detailed_placement

# route
foreach {layer adjustment} $grt_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $grt_congestion_iterations \
  -congestion_report_file $build/8_grt_congestion.rpt -verbose

# clock balance on the routes
if {[info exists clock_balance_on_routes] && $clock_balance_on_routes} {
  source $flow_dir/clock_balance.tcl
  proc refresh {} {
    global_route -end_incremental
    estimate_parasitics -global_routing
    global_route -start_incremental
  }
  estimate_parasitics -global_routing
  global_route -start_incremental
  balance_taps
  balance_groups
  detailed_placement
  global_route -end_incremental
}

# repair on the routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $repair_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# antennas
estimate_parasitics -global_routing
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_antennas
check_placement -verbose

estimate_parasitics -global_routing
report_wire_length -global_route -summary
report_stage 8_grt
save_stage 8_grt
