# Set-up shared by the stage scripts

set level $::env(LEVEL)
set build $::env(BUILD)
set_thread_count $::env(THREADS)

set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname $flow_dir]
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
if {[info exists ::env(SETTINGS)]} {
  source $::env(SETTINGS)
} else {
  source $flow_dir/$level/settings.tcl
}
file mkdir $build

set stages {1_floorplan 2_scan 3_pdn 4_gpl 4_1_spare 5_stitch 6_place}
set tech_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set corner_libs [dict create \
  slow [concat $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib [dict get $macro_libs slow]] \
  fast [concat $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib [dict get $macro_libs fast]]]

if {[info exists ::env(SDC_FILE)]} {
  set sdc_file $::env(SDC_FILE)
} else {
  set sdc_file $project_dir/constraints/$level.sdc
}

proc read_libraries {} {
  define_corners {*}[dict keys $::corner_libs]
  dict for {corner files} $::corner_libs {
    foreach file $files {
      read_liberty -corner $corner $file
    }
  }
}

# Wire values per micron, fitted to extraction with the kit's rules
proc set_wire_values {} {
  set_wire_rc -signal -resistance 2.07259E-03 -capacitance 1.73072E-04
  set_wire_rc -clock -resistance 2.48603E-03 -capacitance 1.44812E-04
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Ideal clocks carry the latency planned for the tree. Clock gates sit part of
# the way down it, so their clock pins are taken to arrive earlier. A latency
# on a gate's pin would pass to the registers behind it, so theirs is set on
# their own clock pins as well.
proc set_placement_clocks {} {
  dict for {clock latency} $::clock_latency_estimate {
    set_clock_latency $latency [get_clocks $clock]
    set_clock_latency $latency [all_registers -clock [get_clocks $clock] -clock_pins]
  }
  set gate_pins {}
  foreach inst [get_cells *] {
    if {[get_property [get_lib_cells -of_objects $inst] is_clock_gate]} {
      lappend gate_pins {*}[get_pins -of_objects $inst -filter "is_clock"]
    }
  }
  if {[llength $gate_pins] > 0} {
    set gate_latency [expr {[lindex $::clock_latency_estimate 1] - $::clock_gate_early}]
    set_clock_latency $gate_latency $gate_pins
  }
}

# Flops by query, without the macros that Liberty also calls registers
proc flop_insts {{clock ""}} {
  set options {-edge_triggered -cells}
  if {$clock ne ""} {
    lappend options -clock $clock
  }
  set insts {}
  foreach cell [all_registers {*}$options] {
    set inst [sta::sta_to_db_inst $cell]
    if {![[$inst getMaster] isBlock]} {
      lappend insts $inst
    }
  }
  return $insts
}

proc is_clock_gate {inst} {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  return [expr {$cell ne "" && [get_property $cell is_clock_gate]}]
}

# A clock that the settings list in run_gate_clocks has a run gate, the
# clock gate on its port's own net. The gated logic and the spare flops
# hang on the gate's output, and only the wake set on the port's net. Other
# clocks, such as the tile's, whose port net feeds many clock gates, have
# none.
proc run_gate {clock} {
  if {![info exists ::run_gate_clocks] || $clock ni $::run_gate_clocks} {
    return ""
  }
  set net [[[ord::get_db_block] findBTerm $clock] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_clock_gate [$iterm getInst]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc gated_clock_net {clock} {
  set gate [run_gate $clock]
  if {$gate eq ""} {
    return [[[ord::get_db_block] findBTerm $clock] getNet]
  }
  return [[$gate findITerm GCLK] getNet]
}

proc open_stage {stage} {
  set previous [lindex $::stages [expr {[lsearch $::stages $stage] - 1}]]
  read_libraries
  read_db $::build/$previous.odb
  read_sdc $::sdc_file
  set_wire_values
  set_dont_use $::dont_use
}

# Cells added since the grid was built are joined to the supply nets too.
proc save_stage {stage} {
  if {[llength [[ord::get_db_block] getGlobalConnects]] > 0} {
    global_connect
  }
  write_db $::build/$stage.odb
  write_def $::build/$stage.def
  write_verilog $::build/$stage.v
}

# A lockup latch that borrows time reads zero slack, so the worst slack at
# the flops and macros is given on its own.
proc report_stage {stage} {
  set file $::build/$stage.rpt
  report_design_area > $file
  report_worst_slack -max -digits 3 >> $file
  report_tns -digits 3 >> $file
  set flop_path [lindex [find_timing_paths -path_delay max -sort_by_slack \
    -to [all_registers -edge_triggered -data_pins]] 0]
  set channel [open $file a]
  puts $channel "cells [llength [get_cells *]]"
  puts $channel [format "worst slack at edge-triggered registers %.3f" [get_property $flop_path slack]]
  close $channel
  report_checks -path_delay max -group_path_count 5 -format end >> $file
  report_checks -path_delay max -fields {slew cap fanout} -digits 3 >> $file
  report_checks -path_delay max -fields {slew cap fanout} -digits 3 \
    -to [all_registers -edge_triggered -data_pins] >> $file
  puts [exec cat $file]
}

# A unit's own logic: its cells (a dict of names to instances) and every gate
# whose loads are all in the unit, walked back until it stops growing. Flops,
# latches, macros and tie cells end the walk.
proc is_sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master findMTerm CLK] != "NULL" || [$master findMTerm GATE] != "NULL" ||
    [$master findMTerm GATE_N] != "NULL"}]
}

proc own_logic {members} {
  set size 0
  while {[dict size $members] > $size} {
    set size [dict size $members]
    dict for {name inst} $members {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [set net [$iterm getNet]] == "NULL" ||
            [set driver [$net getFirstOutput]] == "NULL"} {
          continue
        }
        set gate [$driver getInst]
        if {[dict exists $members [$gate getName]] || [is_sequential $gate]} {
          continue
        }
        set own 1
        set inputs 0
        foreach pin [$gate getITerms] {
          if {[$pin isInputSignal] && [$pin getNet] != "NULL"} {
            incr inputs
          } elseif {[$pin isOutputSignal] && [$pin getNet] != "NULL"} {
            foreach load [[$pin getNet] getITerms] {
              if {[$load isInputSignal] && ![dict exists $members [[$load getInst] getName]]} {
                set own 0
              }
            }
          }
        }
        if {$own && $inputs > 0} {
          dict set members [$gate getName] $gate
        }
      }
    }
  }
  return $members
}
