# Global-route congestion map of the top's SRAM field, for the run records
#
# Run from the project's root as:
#   QT_QPA_PLATFORM=offscreen LEVEL=qra_top DEF=build/qra_top/8_grt.def \
#     PICTURE=congestion.png openroad -no_init -gui scripts/congestion_picture.tcl
# The placed design is routed again globally with the flow's settings, and
# the heat map of the router's congestion is drawn over the SRAM field and
# the strips beside it, from 50% up. TILE_VIEWS names the tile's views when
# they are not in the build folder.

set level $::env(LEVEL)
set project_dir [file dirname [file dirname [file normalize [info script]]]]
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set build $project_dir/build/$level
source $project_dir/flow/$level/settings.tcl

read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(DEF)

foreach {layer adjustment} $grt_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_iterations $grt_congestion_iterations -allow_congestion -verbose

# the SRAM field and 60 um around it
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set box {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set bbox [$inst getBBox]
  set edges [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
  if {$box eq {}} {
    set box $edges
  } else {
    set box [list [expr {min([lindex $box 0], [lindex $edges 0])}] [expr {min([lindex $box 1], [lindex $edges 1])}] \
      [expr {max([lindex $box 2], [lindex $edges 2])}] [expr {max([lindex $box 3], [lindex $edges 3])}]]
  }
}
set margin [expr {60 * $dbu}]
set area [list [expr {([lindex $box 0] - $margin) / double($dbu)}] [expr {([lindex $box 1] - $margin) / double($dbu)}] \
  [expr {([lindex $box 2] + $margin) / double($dbu)}] [expr {([lindex $box 3] + $margin) / double($dbu)}]]

foreach layer {Metal1 Via1 Via2 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2} {
  gui::set_display_controls "Layers/$layer" visible false
}
gui::set_heatmap Routing DisplayMin 50
gui::set_heatmap Routing ShowLegend 1
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
save_image -area $area -width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 600}] $::env(PICTURE)
exit
