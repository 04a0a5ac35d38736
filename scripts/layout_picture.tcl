# Picture of a level's layout, for the documents
#
# Run from the project's root as:
#   QT_QPA_PLATFORM=offscreen LEVEL=qra_tile openroad -no_init -gui scripts/layout_picture.tcl
# DEF, PICTURE and PICTURE_WIDTH name the layout to draw, the PNG to write
# and its width in pixels. By default the placed DEF of the level is drawn
# 400 pixels wide into a PNG beside it.

set level $::env(LEVEL)
set project_dir [file dirname [file dirname [file normalize [info script]]]]
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "$project_dir/build/$level"}]
set def_file [expr {[info exists ::env(DEF)] ? $::env(DEF) : "$build/6_place.def"}]
set picture [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "[file rootname $def_file].png"}]
source $project_dir/flow/$level/settings.tcl

read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $def_file

# cells and macros, without the rails and straps that would cover them
foreach layer {Metal1 Via1 Via2 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2} {
  gui::set_display_controls "Layers/$layer" visible false
}

# placement regions, named, with the cells held in them selected
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    gui::add_label [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] \
      [$region getName] "bottom right" white
  }
}
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    gui::selection_add_inst [$inst getName]
  }
}

# spare clusters, highlighted and numbered
set clusters {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_} [$inst getName] -> index]} {
    gui::highlight_inst [$inst getName] 3
    set box [$inst getBBox]
    if {![dict exists $clusters $index]} {
      dict set clusters $index [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign [dict get $clusters $index] x0 y0 x1 y1
    dict set clusters $index [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
}
dict for {index box} $clusters {
  lassign $box x0 y0 x1 y1
  gui::add_label [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] "s$index" "bottom left" yellow
}
puts "spare clusters drawn: [dict size $clusters]"

# The layout view is drawn only once the window has come up, so the first
# pictures can come out empty and the save is tried again after a fit.
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 400}]
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}]
file delete $picture
for {set attempt 0} {$attempt < 5 && ![file exists $picture]} {incr attempt} {
  save_image -area $area -width $width $picture
  gui::fit
}
if {![file exists $picture]} {
  puts "no picture written"
  exit 1
}
puts "wrote $picture ([file size $picture] bytes)"
exit
