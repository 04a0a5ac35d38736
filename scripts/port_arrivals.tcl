# Clock arrivals at the port reference registers of a routed level
#
# REFERENCE_PINS names a file with one "clock pin" pair a line, and ARRIVALS
# the file that receives "clock corner what arrival count" lines, where what
# is the reference pin or "flops" for the mean over the clock's flops.

source [file join [file dirname [info script]] .. flow common.tcl]

read_libraries
read_db $build/10_final.odb
read_sdc $sdc_file
foreach corner [dict keys $corner_libs] {
  read_spef -corner $corner $build/10_final_$corner.spef
}

# Midway between the early and the late arrival of the rising clock edge
proc arrival {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
  set pattern [format {\(%s \^\) r ([-0-9.]+):([-0-9.]+)} $clock]
  if {![regexp $pattern $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

set channel [open $::env(REFERENCE_PINS)]
set references [split [string trim [read $channel]] "\n"]
close $channel

set lines {}
foreach line $references {
  lassign $line clock name
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "reference pin $name is not in the database"
  }
  foreach corner [dict keys $corner_libs] {
    set time [arrival $pin $clock $corner]
    if {$time eq ""} {
      error "$name has no $clock arrival at the $corner corner"
    }
    lappend lines [list $clock $corner $name $time 1]
  }
}

# Mean over the clock's flops, for comparison. Macros and clock gates are
# left out, as they are from the choice of the reference register.
foreach clock [lsort -unique [lmap line $references {lindex $line 0}]] {
  set pins {}
  foreach pin [all_registers -edge_triggered -rise_clock [get_clocks $clock] -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock] ||
        [get_property [get_lib_cells -of_objects $cell] is_clock_gate]} {
      continue
    }
    lappend pins $pin
  }
  foreach corner [dict keys $corner_libs] {
    set sum 0.0
    set count 0
    foreach pin $pins {
      set time [arrival $pin $clock $corner]
      if {$time ne ""} {
        set sum [expr {$sum + $time}]
        incr count
      }
    }
    if {$count == 0} {
      error "no $clock flop has an arrival at the $corner corner"
    }
    lappend lines [list $clock $corner flops [expr {$sum / $count}] $count]
  }
}

set channel [open $::env(ARRIVALS) w]
foreach line $lines {
  puts $channel $line
}
close $channel
