# Flat timing of the QR array: the top with each tile's netlist and parasitics under its instance
#
# Run from the project's root in a batch session of the timer, for example
#   sta -no_init -no_splash -threads 4 -exit scripts/flat_timing.tcl
# The layout tool of the make include runs it too, and much faster.
# Each mode and corner is timed in a session of its own. Setup and hold are
# reported for every one, and any negative slack fails the check.

source [file join [file dirname [file normalize [info script]]] flat_design.tcl]
set work $checks_dir/flat_timing

# session
if {[info exists ::env(FLAT_SESSION)]} {
  lassign $::env(FLAT_SESSION) mode corner
  set design [read_flat $corner $mode]
  set result [dict create \
    tile [dict get $design tile] top [dict get $design top] tiles [dict get $design tiles] \
    missing $missing_parasitics unannotated [unannotated_drivers]]
  foreach side {max min} {
    dict set result $side [slack_summary $side]
  }
  report_checks -path_delay max -fields {slew cap fanout} -digits 3
  report_checks -path_delay min -fields {slew cap fanout} -digits 3
  write_result $result
  exit 0
}

file mkdir $work
set sessions {func slow func fast shift slow shift fast}
set failures {}
set lines {}
foreach {mode corner} $sessions {
  if {[catch {run_session [info script] ${mode}_$corner [dict create FLAT_SESSION "$mode $corner"]} result]} {
    lappend failures "$mode at $corner could not be timed: [reason $result]"
    puts $result
    continue
  }
  if {$mode eq "func" && $corner eq "slow"} {
    foreach {key level} [list tile qra_tile top $top_level] {
      set layout [dict get $result $key]
      puts "$level: [dict get $layout netlist], [dict get $layout origin]"
    }
    puts "tiles: [join [dict get $result tiles] {, }]"
  }
  foreach missing [dict get $result missing] {
    lappend failures "no parasitics of $missing at $corner"
  }
  foreach {side check} {max setup min hold} {
    set summary [dict get $result $side]
    set worst [dict get $summary worst]
    lappend lines [format "%-6s %-5s %-6s WNS %8.3f ns  TNS %10.3f ns  %s" $mode $corner $check \
      $worst [dict get $summary total] [lindex [dict get $summary endpoints] 0 0]]
    if {$worst < 0} {
      lappend failures [format "%s %s at %s %.3f ns" $mode $check $corner $worst]
    }
  }
  lappend lines "       drivers without parasitics: [dict get $result unannotated]"
}

puts [join $lines "\n"]
puts "logs in $work"
if {[llength $failures] > 0} {
  puts "flat_timing: FAIL [join [unique $failures] {; }]"
  exit 1
}
puts "flat_timing: PASS"
exit 0
