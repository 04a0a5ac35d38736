# Clock arrivals at the flops of a built tree

# Latency of each flop's clock pin at one corner, midway between the early
# and late arrival. Clock gates, lockup latches and macros are left out.
proc flop_arrivals {corner} {
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property [get_lib_cells -of_objects $cell] is_clock_gate] ||
        [[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      continue
    }
    with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      dict set arrivals [get_full_name $cell] [expr {($early + $late) / 2.0}]
    }
  }
  if {[dict size $arrivals] == 0} {
    error "no flop has a clock arrival at the $corner corner"
  }
  return $arrivals
}

# Flops behind the stream inputs and in front of the stream outputs
proc stream_flops {} {
  set flops {}
  foreach cell [all_registers -edge_triggered -cells] {
    dict set flops [get_full_name $cell] 1
  }
  set inputs {}
  foreach pin [get_fanout -from [get_ports {in_valid in_first in_last in_kind[*] in_data[*]}] -endpoints_only -flat] {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $flops $name]} {
      lappend inputs $name
    }
  }
  set outputs {}
  foreach pin [get_fanin -to [get_ports {out_valid out_first out_last out_kind[*] out_data[*]}] -startpoints_only -flat] {
    if {![get_property $pin is_port]} {
      lappend outputs [get_full_name [get_cells -of_objects $pin]]
    }
  }
  return [list [lsort -unique $inputs] [lsort -unique $outputs]]
}

proc by_arrival {arrivals names} {
  set pairs [lmap name $names {list $name [dict get $arrivals $name]}]
  return [lmap pair [lsort -real -index 1 $pairs] {lindex $pair 0}]
}

proc arrival_range {arrivals names} {
  set values [lmap name $names {dict get $arrivals $name}]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# One line a corner: all flops, and on a level with stream ports the in_*
# flops and the out_* flops
proc clock_arrival_lines {} {
  set stream [expr {[llength [get_ports -quiet in_valid]] > 0}]
  if {$stream} {
    lassign [stream_flops] inputs outputs
  }
  set lines {}
  foreach corner [lmap scene [sta::scenes] {$scene name}] {
    set arrivals [flop_arrivals $corner]
    lassign [arrival_range $arrivals [dict keys $arrivals]] first last
    set line [format "clock arrival at %s: flops %.3f to %.3f ns (%d)" $corner $first $last [dict size $arrivals]]
    if {$stream} {
      lassign [arrival_range $arrivals $inputs] input_first input_last
      lassign [arrival_range $arrivals $outputs] output_first output_last
      append line [format ", in_* flops %.3f to %.3f ns (%d), out_* flops %.3f to %.3f ns (%d)" \
        $input_first $input_last [llength $inputs] $output_first $output_last [llength $outputs]]
    }
    lappend lines $line
  }
  return [join $lines "\n"]
}
