# Clock insertion, skew and tile latency of the built trees
#
# Run from the project's root in a batch session of the timer, for example
#   sta -no_init -no_splash -threads 4 -exit scripts/clock_check.tcl
# The layout tool of the make include runs it too, and much faster.
# LEVELS (qra_tile and TOP_LEVEL by default) names the levels to check. The
# top is timed flat at the slow corner, the rule for the stream flops at both.
# Arrivals are midway between early and late, insertion is the late one.

source [file join [file dirname [file normalize [info script]]] flat_design.tcl]
set work $checks_dir/clock_check
set levels [expr {[info exists ::env(LEVELS)] ? $::env(LEVELS) : "qra_tile $top_level"}]

set insertion_limit 4.6
set skew_limit 0.7
set latency_limit {1.0 1.6}
set latency_plan {1.1 1.5}
set pin_spread_limit 0.1
set top_offset_limit 0.1

proc within {instance name} {
  return [expr {$instance eq "" || [string equal -length [string length $instance/] $instance/ $name]}]
}

proc is_sram {cell} {
  return [string match RM_IHPSG13_* [get_property $cell ref_name]]
}

# A timer without the clock gate property knows the kit's gates by name.
proc is_clock_gate {cell} {
  set lib_cell [get_lib_cells -of_objects $cell]
  if {[catch {get_property $lib_cell is_clock_gate} gate]} {
    set gate [string match *lgcp* [get_name $lib_cell]]
  }
  return $gate
}

# Clock pins of the flops and SRAMs of one clock, without clock gates. The
# timer gives one clock pin of a macro, so every clock pin of each SRAM that
# the clock reaches is taken, A_BIST_CLK beside A_CLK.
proc sinks {clock} {
  set pins {}
  set srams {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[is_sram $cell]} {
      dict set srams [get_full_name $cell] $cell
    } elseif {![is_clock_gate $cell]} {
      lappend pins $pin
    }
  }
  dict for {name cell} $srams {
    foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
      if {$clock in [lmap reached [get_property $pin clocks] {get_name $reached}]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc short {name} {
  return [regsub {/CLK$|/A_CLK$} $name ""]
}

proc middle {pin} {
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}

proc extreme {pairs} {
  set sorted [lsort -real -index 1 $pairs]
  return [list [lindex $sorted 0] [lindex $sorted end]]
}

# Flops behind the stream inputs and in front of the stream outputs of one
# instance, or of the design when instance is empty
proc stream_flops {instance} {
  set registers {}
  foreach cell [all_registers -edge_triggered -cells] {
    dict set registers [get_full_name $cell] 1
  }
  set prefix [expr {$instance eq "" ? "" : "$instance/"}]
  set inputs {}
  set outputs {}
  set ports {in_valid in_first in_last in_kind[0] in_kind[1] out_valid out_first out_last out_kind[0] out_kind[1]}
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend ports "in_data\[$bit\]" "out_data\[$bit\]"
  }
  foreach port $ports {
    set net_pins [get_pins -of_objects [get_nets $prefix$port]]
    if {[string match in_* $port]} {
      set loads [lmap pin $net_pins {expr {[get_property $pin direction] eq "input" ? $pin : [continue]}}]
      foreach pin [get_fanout -from $loads -endpoints_only -flat] {
        set name [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $registers $name]} {
          lappend inputs $name
        }
      }
    } else {
      set drivers [lmap pin $net_pins {expr {[get_property $pin direction] eq "output" ? $pin : [continue]}}]
      foreach pin [get_fanin -to $drivers -startpoints_only -flat] {
        set name [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $registers $name]} {
          lappend outputs $name
        }
      }
    }
  }
  if {[llength $inputs] == 0 || [llength $outputs] == 0} {
    error "no stream flops found in [expr {$instance eq "" ? "the design" : $instance}]"
  }
  return [list [lsort -unique $inputs] [lsort -unique $outputs]]
}

# Latest in_* flop and earliest out_* flop of one instance
proc stream_rule {instance} {
  lassign [stream_flops $instance] inputs outputs
  set input_last [tcl::mathfunc::max {*}[lmap name $inputs {middle [get_pins $name/CLK]}]]
  set output_first [tcl::mathfunc::min {*}[lmap name $outputs {middle [get_pins $name/CLK]}]]
  return [list $input_last $output_first [llength $inputs] [llength $outputs]]
}

# Arrival at a tile's clock pin, read at the cells behind it
proc tile_pin_arrival {tile} {
  set values {}
  set prefix [expr {$tile eq "" ? "" : "$tile/"}]
  foreach pin [get_pins -of_objects [get_nets ${prefix}clk]] {
    if {[get_property $pin direction] eq "input"} {
      lappend values [middle $pin]
    }
  }
  if {[llength $values] == 0} {
    error "no cell behind the clock pin of $tile"
  }
  return [tcl::mathfunc::min {*}$values]
}

# Sinks of a clock port ahead of any clock gate, found by following its net
# through buffers and inverters. Flops, tiles and SRAMs are ends, and so is
# each clock gate, which is listed apart.
proc ungated_ends {port} {
  set registers {}
  foreach cell [all_registers -edge_triggered -cells] {
    dict set registers [get_full_name $cell] 1
  }
  set pending [get_nets -quiet $port]
  if {[llength $pending] == 0} {
    error "no net on the port $port"
  }
  set seen {}
  set flops {}
  set macros {}
  set gates {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    set net_name [get_full_name $net]
    if {[dict exists $seen $net_name]} {
      continue
    }
    dict set seen $net_name 1
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if {[get_property $cell ref_name] eq "qra_tile" || [is_sram $cell]} {
        lappend macros $name
      } elseif {[dict exists $registers $name]} {
        lappend flops $name
      } elseif {[is_clock_gate $cell]} {
        lappend gates [get_full_name $pin]
      } else {
        foreach output [get_pins -of_objects $cell -filter "direction==output"] {
          lappend pending {*}[get_nets -quiet -of_objects $output]
        }
      }
    }
  }
  return [list [lsort -unique $flops] [lsort -unique $macros] [lsort -unique $gates]]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# Latency of every flop of an instance from its clock pin, as a range
proc tile_latency {tile pin_arrival} {
  set values {}
  foreach pin [sinks clk] {
    if {[within $tile [get_full_name $pin]]} {
      lappend values [expr {[middle $pin] - $pin_arrival}]
    }
  }
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
}

# session
if {[info exists ::env(CLOCK_SESSION)]} {
  lassign $::env(CLOCK_SESSION) level corner
  if {$level eq "qra_tile"} {
    set layout [read_level qra_tile $corner func]
    set result [dict create stage [dict get $layout stage] missing $missing_parasitics]
    dict set result latency [tile_latency "" [tile_pin_arrival ""]]
    dict set result stream [stream_rule ""]
    write_result $result
    exit 0
  }

  set design [read_flat $corner func]
  set tiles [dict get $design tiles]
  set result [dict create stage [dict get $design top stage] tile_stage [dict get $design tile stage] \
    missing $missing_parasitics]

  # insertion and skew of each clock over all its sinks
  foreach clock {clk hclk} {
    set late {}
    set middles {}
    foreach pin [sinks $clock] {
      lappend late [list [get_full_name $pin] [get_property $pin arrival_max_rise]]
      lappend middles [list [get_full_name $pin] [middle $pin]]
    }
    dict set result $clock insertion [lindex [extreme $late] 1]
    dict set result $clock range [extreme $middles]
    dict set result $clock count [llength $middles]
  }

  # tiles: clock pins, latency, stream flops
  foreach tile $tiles {
    set pin_arrival [tile_pin_arrival $tile]
    dict set result tiles $tile pin $pin_arrival
    dict set result tiles $tile latency [tile_latency $tile $pin_arrival]
    dict set result tiles $tile stream [stream_rule $tile]
  }
  # top flops and SRAMs against the mean tile flop
  set top_sinks {}
  set tile_flop_sum 0.0
  set tile_flop_count 0
  foreach pin [sinks clk] {
    set name [get_full_name $pin]
    set in_tile 0
    foreach tile $tiles {
      if {[within $tile $name]} {
        set in_tile 1
        break
      }
    }
    if {$in_tile} {
      set tile_flop_sum [expr {$tile_flop_sum + [middle $pin]}]
      incr tile_flop_count
    } else {
      lappend top_sinks [list $name [middle $pin]]
    }
  }
  set mean [expr {$tile_flop_sum / $tile_flop_count}]
  dict set result tile_mean $mean
  set sram_pins {}
  set sram_cells {}
  foreach pin [sinks clk] {
    set cell [get_cells -of_objects $pin]
    if {[is_sram $cell]} {
      dict incr sram_pins [get_property $pin lib_pin_name]
      dict set sram_cells [get_full_name $cell] 1
    }
  }
  dict set result sram_pins $sram_pins
  dict set result sram_count [dict size $sram_cells]
  dict set result top_sinks [extreme [lmap sink $top_sinks {list [lindex $sink 0] [expr {[lindex $sink 1] - $mean}]}]]
  dict set result top_sink_count [llength $top_sinks]

  # run gate and wake set
  # The wake set is every flop named u_wake.*, and the run gate is the one
  # clock gate that the port's net reaches through buffers alone.
  lassign [ungated_ends clk] ahead ahead_macros gate_pins
  dict set result ahead $ahead
  dict set result ahead_macros $ahead_macros
  dict set result gate_pins $gate_pins
  if {[llength $gate_pins] == 1} {
    set gate_pin [get_pins [lindex $gate_pins 0]]
    dict set result gate_arrival [list [middle $gate_pin] [get_property $gate_pin arrival_max_rise]]
  }
  set sink_names {}
  set wake {}
  foreach sink $top_sinks {
    lassign $sink name arrival
    dict set sink_names $name 1
    if {[string match u_wake.* [plain $name]]} {
      lappend wake [list [short $name] [expr {$arrival - $mean}]]
    }
  }
  dict set result gate_sinks [lmap pin $gate_pins {expr {[dict exists $sink_names $pin] ? $pin : [continue]}}]
  dict set result wake [extreme $wake]
  dict set result wake_names [lsort [lmap sink $wake {lindex $sink 0}]]
  write_result $result
  exit 0
}

file mkdir $work
set failures {}

proc judge {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "ok   $message"
  } else {
    puts "FAIL $message"
    lappend ::failures $message
  }
}

foreach level $levels {
  foreach corner {slow fast} {
    if {[catch {run_session [info script] ${level}_$corner [dict create CLOCK_SESSION "$level $corner"]} result]} {
      puts $result
      lappend failures "$level at $corner could not be timed: [reason $result]"
      continue
    }
    puts "$level at $corner:"
    foreach missing [dict get $result missing] {
      lappend failures "no parasitics of $missing"
    }
    foreach key {stage tile_stage} {
      if {[dict exists $result $key] && [lsearch $flow_stages [dict get $result $key]] > [lsearch $flow_stages 7_cts]} {
        lappend failures "[expr {$key eq "stage" ? $level : "qra_tile"}] has no clock tree (stage [dict get $result $key])"
      }
    }

    if {$level eq "qra_tile"} {
      lassign [dict get $result latency] first last count
      if {$corner eq "slow"} {
        judge {$first >= [lindex $latency_limit 0] && $last <= [lindex $latency_limit 1]} \
          [format "latency from clk to %d flops %.3f to %.3f ns, limit %.1f to %.1f (planned %.1f to %.1f)" \
            $count $first $last {*}$latency_limit {*}$latency_plan]
      }
      lassign [dict get $result stream] input_last output_first inputs outputs
      judge {$input_last <= $output_first} [format "latest of %d in_* flops %.3f ns, earliest of %d out_* flops %.3f ns" \
        $inputs $input_last $outputs $output_first]
      continue
    }

    foreach tile [dict keys [dict get $result tiles]] {
      set data [dict get $result tiles $tile]
      lassign [dict get $data stream] input_last output_first inputs outputs
      judge {$input_last <= $output_first} [format "%s latest in_* flop %.3f ns, earliest out_* flop %.3f ns" \
        $tile $input_last $output_first]
    }
    if {$corner ne "slow"} {
      continue
    }
    foreach clock {clk hclk} {
      lassign [dict get $result $clock insertion] name late
      judge {$late <= $insertion_limit} [format "%s insertion %.3f ns at %s, limit %.1f" $clock $late [short $name] $insertion_limit]
      lassign [dict get $result $clock range] first last
      set skew [expr {[lindex $last 1] - [lindex $first 1]}]
      judge {$skew <= $skew_limit} [format "%s skew %.3f ns over %d flops and SRAMs (%s %.3f to %s %.3f), limit %.1f" \
        $clock $skew [dict get $result $clock count] [short [lindex $first 0]] [lindex $first 1] \
        [short [lindex $last 0]] [lindex $last 1] $skew_limit]
    }
    set pins {}
    dict for {tile data} [dict get $result tiles] {
      lassign [dict get $data latency] first last count
      judge {$first >= [lindex $latency_limit 0] && $last <= [lindex $latency_limit 1]} \
        [format "%s latency from its clk pin to %d flops %.3f to %.3f ns, limit %.1f to %.1f (planned %.1f to %.1f)" \
          $tile $count $first $last {*}$latency_limit {*}$latency_plan]
      lappend pins [dict get $data pin]
    }
    set spread [expr {[tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins]}]
    judge {$spread <= $pin_spread_limit} [format "tile clock pins %.3f to %.3f ns, spread %.3f, limit %.1f" \
      [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins] $spread $pin_spread_limit]
    # Each SRAM is clocked at A_CLK and at A_BIST_CLK, which share a net.
    set sram_pins [dict get $result sram_pins]
    set srams [dict get $result sram_count]
    judge {$srams > 0 && [dict exists $sram_pins A_CLK] && [dict exists $sram_pins A_BIST_CLK] &&
      [dict get $sram_pins A_CLK] == $srams && [dict get $sram_pins A_BIST_CLK] == $srams} \
      [format "SRAM clock pins among the sinks of clk: %s on %d SRAMs" \
        [join [lmap {pin count} $sram_pins {list $pin $count}] ", "] $srams]
    lassign [dict get $result top_sinks] low high
    set offset [expr {max(abs([lindex $low 1]), abs([lindex $high 1]))}]
    judge {$offset <= $top_offset_limit} [format "%d top flops and SRAMs %+.3f to %+.3f ns from the mean tile flop at %.3f, limit %.1f" \
      [dict get $result top_sink_count] [lindex $low 1] [lindex $high 1] [dict get $result tile_mean] $top_offset_limit]

    # The wake set alone is ahead of the run gate, whose clock pin is no sink.
    set gate_pins [dict get $result gate_pins]
    set wake_names [lmap name [dict get $result wake_names] {plain $name}]
    set ahead [lmap name [dict get $result ahead] {plain $name}]
    set strays {}
    foreach name $ahead {
      if {$name ni $wake_names} {
        lappend strays "$name ahead of the run gate"
      }
    }
    foreach name $wake_names {
      if {$name ni $ahead} {
        lappend strays "$name behind the run gate"
      }
    }
    foreach name [dict get $result ahead_macros] {
      lappend strays "[plain $name] ahead of the run gate"
    }
    foreach pin [dict get $result gate_sinks] {
      lappend strays "the gate's [plain $pin] counted as a sink"
    }
    if {[llength $gate_pins] == 1} {
      lassign [dict get $result gate_arrival] gate_middle gate_late
      set gate_text [format "run gate %s clock pin at %.3f ns (late %.3f)" \
        [plain [short [lindex $gate_pins 0]]] $gate_middle $gate_late]
    } else {
      set gate_text "run gate"
      lappend strays "[llength $gate_pins] clock gates on the port's net"
    }
    set detail [expr {[llength $strays] == 0 ? "" : ": [llength $strays] wrong, such as [join [lrange $strays 0 2] {, }]"}]
    judge {[llength $strays] == 0 && [llength $wake_names] > 0} \
      "$gate_text, no sink, with [llength $ahead] flops ahead of it and [llength $wake_names] flops of the wake set$detail"

    set wake [dict get $result wake]
    if {[llength $wake_names] == 0} {
      judge {0} "wake set: no u_wake flop among the sinks of clk"
    } else {
      lassign $wake low high
      set mean [dict get $result tile_mean]
      set offset [expr {max(abs([lindex $low 1]), abs([lindex $high 1]))}]
      judge {$offset <= $top_offset_limit} \
        [format "wake set of %d flops at %.3f to %.3f ns, %+.3f to %+.3f ns from the mean tile flop (%s to %s), limit %.1f" \
          [llength $wake_names] [expr {$mean + [lindex $low 1]}] [expr {$mean + [lindex $high 1]}] \
          [lindex $low 1] [lindex $high 1] [plain [lindex $low 0]] [plain [lindex $high 0]] $top_offset_limit]
    }
  }
}

puts "logs in $work"
if {[llength $failures] > 0} {
  puts "clock_check: FAIL [join [unique $failures] {; }]"
  exit 1
}
puts "clock_check: PASS"
exit 0
