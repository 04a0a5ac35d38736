# Timing of a routed level with and without metal fill

source [file join [file dirname [info script]] .. flow common.tcl]

set fill $::env(FILL)
set out $::env(OUT)
set name [expr {$fill ? "filled" : "bare"}]
file mkdir $out

read_libraries
read_db $build/10_final.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_wire_values

# fill rules
# The kit's own fill script, with its 1.5 to 2 um between shapes, left
# Metal2 and Metal3 of the tile near 23%. These rules keep to the kit's
# minimum widths and spaces on the lower layers instead (1 um shapes, 0.42 um
# to each other and to other metal, MFil.a1, MFil.b and MFil.c), with strips
# along the routing direction between the wires. Metal4 and Metal5 take wider
# spaces, because the tile's Metal5 grid would otherwise pass the 60% maximum.
# TopMetal1 and TopMetal2 take the kit's own pattern: 5 by 10 um at 3.05 um,
# 3 um from other metal (TM1Fil.c, TM2Fil.c). The tile is filled on the
# layers that it draws. The top also gets TopMetal2 fill, which the chip
# will place over the block.
set fill_layers {
  Metal1    8   {4.0 2.0 1.0} {4.0 2.0 1.0} 0.42 0.42
  Metal2    10  {4.0 1.0 1.0} {4.0 4.0 1.0} 0.42 0.42
  Metal3    30  {4.0 4.0 1.0} {4.0 1.0 1.0} 0.42 0.42
  Metal4    50  {4.0 1.0 1.0} {4.0 4.0 1.0} 1.0  0.42
  Metal5    67  {4.0 4.0 1.0} {4.0 1.0 1.0} 1.5  0.42
  TopMetal1 126 {5.0}         {10.0}        3.05 3.0
  TopMetal2 134 {5.0}         {10.0}        3.05 3.0
}
set top_fill_layer [expr {$level eq "qra_top" ? "TopMetal2" : "Metal5"}]

set entries {}
foreach {layer number widths heights fill_space keep_out} $fill_layers {
  lappend entries [format {"%s": {"layer": %d, "datatype": 0, "name": "%s", "space_to_outline": 0,
    "non-opc": {"datatype": 22, "width": [%s], "height": [%s],
      "space_to_fill": %s, "space_to_non_fill": %s}}} \
    $layer $number $layer [join $widths ", "] [join $heights ", "] $fill_space $keep_out]
  if {$layer eq $top_fill_layer} {
    break
  }
}
set rules_file $out/fill_rules.json
set channel [open $rules_file w]
puts $channel "{\"layers\": {\n[join $entries ",\n"]\n}}"
close $channel

# fill
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_area [list [expr {[$die xMin] / double($units)}] [expr {[$die yMin] / double($units)}] \
  [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]]
if {$fill} {
  density_fill -rules $rules_file -area $die_area
}

# Fill area by layer, for the density figures
set fill_area [dict create]
foreach shape [$block getFills] {
  set layer [[$shape getTechLayer] getName]
  set box [$shape getRect]
  dict incr fill_area $layer [expr {[$box dx] * [$box dy]}]
}
set die_size [expr {double([$die dx]) * [$die dy]}]
set channel [open $out/${name}_fill.txt w]
puts $channel "fill shapes [llength [$block getFills]]"
dict for {layer area} $fill_area {
  puts $channel [format "fill %s %.1f um2 %.2f%%" $layer [expr {$area / double($units * $units)}] \
    [expr {100.0 * $area / $die_size}]]
}
close $channel

# The filled copy is saved with the view's file names, so that the tile's
# timing views can be written from it for the top.
if {$fill} {
  write_def $out/filled.def
  write_db $out/10_final.odb
}

# parasitics
# As in the final stage: the kit's nominal rules, scaled per corner.
extract_parasitics -ext_model_file $extraction_rules
write_spef $out/$name.spef
set channel [open $out/$name.spef]
set spef [read $channel]
close $channel
foreach {corner scale} $capacitance_scale {
  set file $out/[expr {$fill ? "10_final" : "bare"}]_$corner.spef
  set channel [open $file w]
  puts -nonewline $channel [regsub {\*C_UNIT 1 PF} $spef "*C_UNIT $scale PF"]
  close $channel
  read_spef -corner $corner $file
}
unset spef

# slack
# A lockup latch that borrows time reads zero slack, so the flops are also
# given on their own. The worst paths of each check follow, then the slack
# at every endpoint, so that two runs can be compared endpoint by endpoint.
set file $out/$name.rpt
set channel [open $file w]
foreach {corner side} {slow max fast max slow min fast min} {
  set path [lindex [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack] 0]
  puts $channel [format "worst %s slack at %s: %.3f ns" $side $corner [get_property $path slack]]
}
foreach corner {slow fast} {
  set path [lindex [find_timing_paths -path_delay max -scenes $corner -sort_by_slack \
    -to [all_registers -edge_triggered -data_pins]] 0]
  puts $channel [format "worst max slack at %s to edge-triggered registers: %.3f ns" $corner [get_property $path slack]]
}
close $channel
report_tns -max -digits 3 >> $file
report_tns -min -digits 3 >> $file
report_checks -path_delay max -scenes slow -group_path_count 10 -format end >> $file
report_checks -path_delay min -scenes fast -group_path_count 10 -format end >> $file
report_checks -path_delay max -scenes slow -fields {slew cap} -digits 3 \
  -to [all_registers -edge_triggered -data_pins] >> $file
report_checks -path_delay min -scenes fast -fields {slew cap} -digits 3 >> $file

foreach {corner side} {slow max fast min} {
  set channel [open $out/${name}_${corner}_$side.txt w]
  foreach path [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack \
      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    puts $channel [format "%s %.4f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  close $channel
}
puts [exec cat $file]
