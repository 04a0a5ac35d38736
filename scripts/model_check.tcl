# Tile models against flat timing on every path across a tile's edge
#
# Run from the project's root in a batch session of the timer, for example
#   sta -no_init -no_splash -threads 4 -exit scripts/model_check.tcl
# The layout tool of the make include runs it too, and much faster.
# Each path is named by the tile pin it crosses. Its worst setup and hold
# slack with the tiles as their Liberty views must lie within LIMIT (0.1 ns)
# of the same slack timed flat, in each mode at the slow and fast corners.
# The scan ports are shown but not judged: their paths end at lockup
# latches, whose time borrowing flat timing and the views split apart.
# TILE_VIEWS names another folder of tile views.

source [file join [file dirname [file normalize [info script]]] flat_design.tcl]
set work $checks_dir/model_check
set limit [expr {[info exists ::env(LIMIT)] ? $::env(LIMIT) : 0.100}]
set judged {in_* out_* rst_n}

# Worst slack of the paths through each pin of each tile but its clock
proc pin_slacks {tiles} {
  set slacks {}
  foreach tile $tiles {
    foreach pin [get_pins -of_objects [get_cells $tile]] {
      set name [string range [get_full_name $pin] [string length $tile/] end]
      if {$name eq "clk"} {
        continue
      }
      foreach side {max min} {
        set worst ""
        foreach path [find_timing_paths -through $pin -path_delay $side] {
          set slack [get_property $path slack]
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
          }
        }
        if {$worst ne ""} {
          dict set slacks $tile/$name $side $worst
        }
      }
    }
  }
  return $slacks
}

proc within {instance name} {
  return [string equal -length [string length $instance/] $instance/ $name]
}

# Latency from each tile's clock pin to its flops, late and early, averaged
# over the flops. The pin's arrival is read at the cells it drives.
proc tile_latencies {tiles} {
  set latencies {}
  foreach tile $tiles {
    set pin_late {}
    set pin_early {}
    foreach pin [get_pins -of_objects [get_nets $tile/clk]] {
      if {[within $tile [get_full_name $pin]] && [get_property $pin direction] eq "input"} {
        lappend pin_late [get_property $pin arrival_max_rise]
        lappend pin_early [get_property $pin arrival_min_rise]
      }
    }
    if {[llength $pin_late] == 0} {
      error "no cell behind the clock pin of $tile"
    }
    set late [tcl::mathfunc::max {*}$pin_late]
    set early [tcl::mathfunc::min {*}$pin_early]
    set late_sum 0.0
    set early_sum 0.0
    set count 0
    foreach pin [all_registers -edge_triggered -clock_pins] {
      if {![within $tile [get_full_name $pin]]} {
        continue
      }
      set late_sum [expr {$late_sum + [get_property $pin arrival_max_rise] - $late}]
      set early_sum [expr {$early_sum + [get_property $pin arrival_min_rise] - $early}]
      incr count
    }
    dict set latencies $tile [list [expr {$late_sum / $count}] [expr {$early_sum / $count}]]
  }
  return $latencies
}

# session
if {[info exists ::env(MODEL_SESSION)]} {
  lassign $::env(MODEL_SESSION) role mode corner
  if {$role eq "flat"} {
    set design [read_flat $corner $mode]
    set tiles [dict get $design tiles]
  } else {
    set views [expr {[info exists ::env(TILE_VIEWS)] ? $::env(TILE_VIEWS) : "$build_root/qra_tile/views"}]
    set view $views/qra_tile_$corner.lib
    read_level $top_level $corner $mode [list $view]
    set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name == qra_tile" *] {get_full_name $cell}]]
  }
  set result [dict create missing $missing_parasitics tiles $tiles slacks [pin_slacks $tiles]]

  # The derate's share of the tile's clock path is the latency with the
  # derates less the latency without them.
  if {$role eq "flat"} {
    set derated [tile_latencies $tiles]
    unset_timing_derate
    set nominal [tile_latencies $tiles]
    dict set result latency $derated
    dict set result nominal $nominal
  }
  write_result $result
  exit 0
}

file mkdir $work
set failures {}
set largest 0.0
set largest_name ""
set derate_share 0.0
foreach mode {func shift} {
  foreach corner {slow fast} {
    if {[catch {
      set flat [run_session [info script] flat_${mode}_$corner [dict create MODEL_SESSION "flat $mode $corner"]]
      set model [run_session [info script] model_${mode}_$corner [dict create MODEL_SESSION "model $mode $corner"]]
    } message]} {
      puts $message
      lappend failures "$mode at $corner could not be timed: [reason $message]"
      continue
    }
    foreach missing [concat [dict get $flat missing] [dict get $model missing]] {
      lappend failures "no parasitics of $missing at $corner"
    }

    # paths by tile pin
    set flat_slacks [dict get $flat slacks]
    set model_slacks [dict get $model slacks]
    set compared 0
    set over {}
    set one_sided {}
    set groups {}
    foreach pin [lsort -dictionary [lsort -unique [concat [dict keys $flat_slacks] [dict keys $model_slacks]]]] {
      set group [regsub {\[\d+\]$} [lindex [split $pin /] end] ""]
      regexp {^(in|out)_} $group -> group
      regsub {^(in|out)$} $group {&_*} group
      foreach {side check} {max setup min hold} {
        set in_flat [expr {[dict exists $flat_slacks $pin $side]}]
        set in_model [expr {[dict exists $model_slacks $pin $side]}]
        if {!$in_flat && !$in_model || $in_flat != $in_model && $group ni $judged} {
          continue
        }
        if {$in_flat != $in_model && $group in $judged} {
          lappend one_sided "$pin $check [expr {$in_flat ? {flat only} : {model only}}]"
          continue
        }
        set difference [expr {[dict get $model_slacks $pin $side] - [dict get $flat_slacks $pin $side]}]
        dict lappend groups "$group $check" $difference
        if {$group ni $judged} {
          continue
        }
        incr compared
        if {abs($difference) > $limit} {
          lappend over [format "%s %s %+.3f" $pin $check $difference]
        }
        if {abs($difference) > abs($largest)} {
          set largest $difference
          set largest_name "$pin $check, $mode at $corner"
        }
      }
    }
    puts "$mode at $corner: $compared slacks compared, model less flat by pin group (ns):"
    foreach key [lsort [dict keys $groups]] {
      set values [dict get $groups $key]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      puts [format "  %-18s %4d paths  mean %+.3f  from %+.3f to %+.3f%s" $key [llength $values] $mean \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
        [expr {[lindex $key 0] in $judged ? "" : "  (not judged)"}]]
    }
    if {$compared == 0} {
      lappend failures "no path compared in $mode at $corner"
    }
    if {[llength $over] > 0} {
      lappend failures "[llength $over] slacks over [format %.3f $limit] ns in $mode at $corner, such as [join [lrange $over 0 2] {, }]"
    }
    if {[llength $one_sided] > 0} {
      lappend failures "[llength $one_sided] paths timed on one side only in $mode at $corner, such as [join [lrange $one_sided 0 2] {, }]"
    }

    # derate on the tile's clock path
    if {$mode eq "func"} {
      set shares {}
      dict for {tile latency} [dict get $flat latency] {
        lassign $latency late early
        lassign [dict get $flat nominal $tile] nominal_late nominal_early
        lappend shares [list $late $early [expr {1000 * ($late - $nominal_late)}] [expr {1000 * ($early - $nominal_early)}]]
      }
      set ranges {}
      foreach index {0 1 2 3} {
        set values [lmap share $shares {lindex $share $index}]
        lappend ranges [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
      }
      puts [format "  tile clock pin to flops %.3f to %.3f ns late, %.3f to %.3f early" {*}[lrange $ranges 0 3]]
      puts [format "  derate on that path %+.0f to %+.0f ps late, %+.0f to %+.0f ps early" {*}[lrange $ranges 4 7]]
      if {$corner eq "slow"} {
        set derate_share [lindex $ranges 5]
      }
    }
  }
}

puts [format "largest difference %+.3f ns (%s)" $largest $largest_name]
puts "logs in $work"
if {[llength $failures] > 0} {
  puts "model_check: FAIL [join [unique $failures] {; }]"
  exit 1
}
puts [format "model_check: PASS largest difference %+.3f ns, derate on the tile clock path up to %.0f ps at slow" \
  $largest $derate_share]
exit 0
