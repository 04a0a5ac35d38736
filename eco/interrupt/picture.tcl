# Picture of the region that the ECO changed, for the run record
#
# Run from the project's root as:
#   QT_QPA_PLATFORM=offscreen openroad -no_init -gui eco/interrupt/picture.tcl
# with DEF, REPORT and PICTURE naming the ECO level's final DEF, the patch
# stage's report (whose "added:" line lists the new cells) and the PNG.

set project_dir [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set build $project_dir/build/qra_top_interrupt
source $project_dir/flow/qra_top/settings.tcl

read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(DEF)

# the new cells, from the patch stage's report
set channel [open $::env(REPORT)]
set added {}
foreach line [split [read $channel] "\n"] {
  if {[string match "added: *" $line]} {
    set added [lrange [split [string range $line 7 end] " "] 0 end]
  }
}
close $channel
if {[llength $added] == 0} {
  puts "the report lists no added cells"
  exit 1
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set x_min ""
foreach name $added {
  set inst [$block findInst $name]
  if {$inst == "NULL"} {
    puts "added cell $name is not in the DEF"
    exit 1
  }
  gui::selection_add_inst $name
  set box [$inst getBBox]
  if {$x_min eq ""} {
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_min y_min x_max y_max
  }
  set x_min [expr {min($x_min, [$box xMin])}]
  set y_min [expr {min($y_min, [$box yMin])}]
  set x_max [expr {max($x_max, [$box xMax])}]
  set y_max [expr {max($y_max, [$box yMax])}]
}

# Wires are hidden, so that the cells show, the new ones selected.
foreach layer {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2} {
  gui::set_display_controls "Layers/$layer" visible false
}

set margin [expr {10 * $dbu}]
set area [lmap value [list [expr {$x_min - $margin}] [expr {max(0, $y_min - $margin)}] \
  [expr {$x_max + $margin}] [expr {$y_max + $margin}]] {expr {double($value) / $dbu}}]
set picture $::env(PICTURE)
file delete $picture
for {set attempt 0} {$attempt < 5 && ![file exists $picture]} {incr attempt} {
  save_image -area $area -width 900 $picture
  gui::fit
}
if {![file exists $picture]} {
  puts "no picture written"
  exit 1
}
puts "wrote $picture ([file size $picture] bytes), area [lmap value $area {format %.1f $value}] um"
exit
