# Picture of the region that the ECO changed, for the run record
#
# Run from the project's root as:
#   QT_QPA_PLATFORM=offscreen openroad -no_init -gui eco/error_irq/picture.tcl
# with DEF and PICTURE naming the ECO level's final DEF and the PNG. The used
# spares (those whose output drives a net) are selected, the other spares
# of their clusters highlighted, and the wires of the ECO's new nets drawn
# alone.

set project_dir [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set build $project_dir/build/qra_top_error_irq
source $project_dir/flow/qra_top/settings.tcl

read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# used spares and their clusters; tie cells drive spare inputs and are not counted
set used {}
set clusters {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_} [$inst getName] -> index] || [string match sg13g2_tie* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      lappend used $inst
      dict set clusters $index 1
    }
  }
}
if {[llength $used] == 0} {
  puts "no used spare in the DEF"
  exit 1
}
set x_min ""
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_} [$inst getName] -> index] || ![dict exists $clusters $index]} {
    continue
  }
  if {$inst in $used} {
    gui::selection_add_inst [$inst getName]
  } else {
    gui::highlight_inst [$inst getName] 3
  }
  set box [$inst getBBox]
  if {$x_min eq ""} {
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_min y_min x_max y_max
  }
  set x_min [expr {min($x_min, [$box xMin])}]
  set y_min [expr {min($y_min, [$box yMin])}]
  set x_max [expr {max($x_max, [$box xMax])}]
  set y_max [expr {max($y_max, [$box yMax])}]
}

# the new nets
set drawn 0
foreach net [$block getNets] {
  if {[string match eco_* [$net getName]] || [string match {u_ahb.irq_status\\\[3\\\]} [$net getName]] ||
      [string match {u_ahb.irq_enable\\\[3\\\]} [$net getName]]} {
    gui::highlight_net [$net getName] 1
    incr drawn
  }
}
puts "used spares: [llength $used] in clusters [lsort -integer [dict keys $clusters]], new nets drawn: $drawn"

foreach layer {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2} {
  gui::set_display_controls "Layers/$layer" visible false
}

set margin [expr {20 * $dbu}]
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
