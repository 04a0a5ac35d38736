# Floorplan: outline, rows, tracks, macros and pins

source [file join [file dirname [info script]] common.tcl]

read_libraries
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_verilog $build/synth/$level.v
link_design $level
read_sdc $sdc_file
set_dont_use $dont_use

# cell area after the scan swap
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_area [get_property [lindex [get_lib_cells */$scan_flop] 0] area]
set flops [flop_insts]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
foreach flop $flops {
  set master [$flop getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $scan_area - $area}]
}
puts [format "cells %.0f um2 with scan flops (%d flops), macros %.0f um2" \
  $cell_area [llength $flops] $macro_area]

# outline
foreach lib [[ord::get_db] getLibs] {
  if {[set site_object [$lib findSite $site]] != "NULL"} {
    break
  }
}
set site_width [expr {double([$site_object getWidth]) / $dbu}]
set row_height [expr {double([$site_object getHeight]) / $dbu}]
if {[llength $core_size] == 2} {
  lassign $core_size core_width core_height
} else {
  set core_area [expr {($cell_area * (1.0 + $core_allowance) + $macro_area) / $core_utilization}]
  set core_width [expr {sqrt($core_area / $core_aspect)}]
  set core_height [expr {$core_width * $core_aspect}]
}
set core_width [expr {ceil($core_width / $site_width - 1e-6) * $site_width}]
set core_height [expr {ceil($core_height / $row_height - 1e-6) * $row_height}]
lassign $core_margin margin_bottom margin_top margin_left margin_right
set die_width [expr {$margin_left + $core_width + $margin_right}]
set die_height [expr {$margin_bottom + $core_height + $margin_top}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_left $margin_bottom \
    [expr {$margin_left + $core_width}] [expr {$margin_bottom + $core_height}]]
puts [format "die %.2f x %.2f um, core %.2f x %.2f um, %.1f%% of the core taken" \
  $die_width $die_height $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# tracks
# The cells' pins sit on a 0.48 um grid across the rows and 0.42 um along
# them, which the layers' own pitches miss on Metal1, Metal3 and Metal5.
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] != "ROUTING"} {
    continue
  }
  set name [$layer getName]
  if {[dict exists $track_pitch $name]} {
    lassign [dict get $track_pitch $name] x_pitch y_pitch
    make_tracks $name -x_pitch $x_pitch -y_pitch $y_pitch -x_offset 0 -y_offset 0
  } else {
    make_tracks $name
  }
}

# macros
proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

if {$place_macros} {
  set srams {}
  set tiles {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    if {[[$inst getMaster] getName] eq $sram_master} {
      lappend srams [$inst getName]
    } else {
      lappend tiles [$inst getName]
    }
  }
  set srams [lsort -dictionary $srams]
  set tiles [lsort -dictionary $tiles]
  set core_x0 [expr {double([[$block getCoreArea] xMin]) / $dbu}]
  set core_y0 [expr {double([[$block getCoreArea] yMin]) / $dbu}]
  set core_x1 [expr {double([[$block getCoreArea] xMax]) / $dbu}]

  # SRAM field, the lower SRAM of each pair mirrored
  set master [[ord::get_db] findMaster $sram_master]
  set sram_width [expr {double([$master getWidth]) / $dbu}]
  set sram_height [expr {double([$master getHeight]) / $dbu}]
  set field_height [expr {4 * $sram_height + 2 * $sram_pin_channel + $sram_pair_gap}]
  set field_y [snap [expr {$core_y0 + ($core_height - $field_height) / 2}] $row_height]
  set column_boxes {}
  set index 0
  foreach name $srams {
    set column [expr {$index / 4}]
    set pair [expr {($index % 4) / 2}]
    set upper [expr {$index % 2}]
    set x [snap [expr {$core_x0 + $sram_field_west + $column * ($sram_width + $sram_column_gap)}] $site_width]
    set y [expr {$field_y + $pair * (2 * $sram_height + $sram_pin_channel + $sram_pair_gap) +
      $upper * ($sram_height + $sram_pin_channel)}]
    place_macro -macro_name $name -location [list $x $y] -orientation [expr {$upper ? "R0" : "MX"}] -exact
    set box [[$block findInst $name] getBBox]
    set halo [expr {round($sram_halo * $dbu)}]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
    dict lappend column_boxes $column $box

    # The SRAM draws Metal1 over 0.3 um wide right at its edge, which needs
    # 0.22 um of space (M1.e) where the router keeps 0.2, so wires on Metal1
    # keep off a margin around it.
    set margin [expr {round($sram_metal1_margin * $dbu)}]
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer Metal1] \
      [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
    incr index
  }

  # The gap between the two columns is kept for wires alone. The router
  # finds no room over the SRAMs, so the nets between the two pin channels
  # of the west column and those that leave them northward all pass here.
  set west_edge [tcl::mathfunc::max {*}[lmap box [dict get $column_boxes 0] {$box xMax}]]
  set east_edge [tcl::mathfunc::min {*}[lmap box [dict get $column_boxes 1] {$box xMin}]]
  set bottom [tcl::mathfunc::min {*}[lmap box [dict get $column_boxes 0] {$box yMin}]]
  set top [tcl::mathfunc::max {*}[lmap box [dict get $column_boxes 0] {$box yMax}]]
  odb::dbBlockage_create $block $west_edge [expr {$bottom - $halo}] $east_edge [expr {$top + $halo}]

  # tiles in one row from west to east
  set master [[$block findInst [lindex $tiles 0]] getMaster]
  set tile_width [expr {double([$master getWidth]) / $dbu}]
  set tile_height [expr {double([$master getHeight]) / $dbu}]
  set row_width [expr {[llength $tiles] * $tile_width + ([llength $tiles] - 1) * $tile_channel}]
  set x [snap [expr {$core_x1 - $tile_east_margin - $row_width}] $site_width]
  set y [snap [expr {$core_y0 + ($core_height - $tile_height) / 2}] $row_height]
  foreach name $tiles {
    place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
    set x [expr {$x + $tile_width + $tile_channel}]
  }

  # No rows under the macros, their halos and the channels between tiles
  cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo
}

# return path regions
# Each register stage of the return path gets an exclusive region in the
# strip beside the tile row. The first stands in line with the pins that
# feed it, the last at the east edge of the SRAM field, and the others are
# spread evenly between them. The flops join their regions after the scan
# swap, which makes them anew.
if {[info exists return_stages]} {
  set stage_flops [dict create]
  foreach {stage pattern} $return_stages {
    dict set stage_flops $stage {}
  }
  foreach flop $flops {
    set name [string map {\\ {}} [$flop getName]]
    foreach {stage pattern} $return_stages {
      if {[regexp $pattern $name]} {
        dict lappend stage_flops $stage $flop
      }
    }
  }

  set tile_bottom Inf
  set tile_top -Inf
  set field_east -Inf
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$master getName] eq $sram_master} {
      set field_east [expr {max($field_east, [$box xMax] / double($dbu))}]
    } else {
      set tile_bottom [expr {min($tile_bottom, [$box yMin] / double($dbu))}]
      set tile_top [expr {max($tile_top, [$box yMax] / double($dbu))}]
    }
  }

  # pins on hardened blocks that drive the first stage
  set first_stage [lindex $return_stages 0]
  set pin_x {}
  foreach flop [dict get $stage_flops $first_stage] {
    foreach iterm [[[$flop findITerm D] getNet] getITerms] {
      if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
        set box [$iterm getBBox]
        lappend pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
  }
  if {[llength $pin_x] == 0 || $field_east == -Inf} {
    error "return path: no block pins drive the $first_stage stage, or no SRAM field"
  }
  set pin_east [tcl::mathfunc::max {*}$pin_x]

  set height [expr {$return_region_rows * $row_height}]
  if {$return_strip eq "south"} {
    set y1 [expr {$core_y0 + floor(($tile_bottom - $sram_halo - $core_y0) / $row_height) * $row_height}]
    set y0 [expr {$y1 - $height}]
  } else {
    set y0 [expr {$core_y0 + ceil(($tile_top + $sram_halo - $core_y0) / $row_height) * $row_height}]
    set y1 [expr {$y0 + $height}]
  }

  set count [expr {[llength $return_stages] / 2}]
  set index 0
  foreach {stage pattern} $return_stages {
    set members [llength [dict get $stage_flops $stage]]
    if {$members == 0} {
      error "return path: no flop matches $pattern"
    }
    set width [expr {$members * $scan_area / $return_region_density / $height}]
    set center [expr {$pin_east + ($field_east - $pin_east) * $index / ($count - 1)}]
    set x0 [snap [expr {max($core_x0, min($core_x1 - $width, $center - $width / 2))}] $site_width]
    set x1 [snap [expr {$x0 + $width}] $site_width]
    set region [odb::dbRegion_create $block return_$stage]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    odb::dbGroup_create $region return_$stage
    puts [format "region return_%s: %d flops, %.2f %.2f %.2f %.2f" $stage $members $x0 $y0 $x1 $y1]
    incr index
  }
}

# memory BIST region
# The controller gets an exclusive region at the south edge, whose east edge
# is the east edge of the SRAM field. Its bus then reaches the east column's
# channels up the strip before tile 0 and the west column's up the strip at
# the west edge, the open ends of the channels, and keeps out of the gap
# between the columns. The region is sized like the return path's, from the
# controller's cells with flops taken as scan flops.
if {[info exists mbist_cells]} {
  set flop_names {}
  foreach flop $flops {
    dict set flop_names [$flop getName] 1
  }
  set members {}
  foreach inst [$block getInsts] {
    if {[regexp $mbist_cells [string map {\\ {}} [$inst getName]]]} {
      dict set members [$inst getName] $inst
    }
  }
  set mbist_area 0.0
  set mbist_count 0
  dict for {name inst} [own_logic $members] {
    set master [$inst getMaster]
    if {[dict exists $flop_names [$inst getName]]} {
      set area $scan_area
    } else {
      set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    set mbist_area [expr {$mbist_area + $area}]
    incr mbist_count
  }
  if {$mbist_count == 0} {
    error "memory BIST: no cell matches $mbist_cells"
  }

  set field_south Inf
  set field_east -Inf
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
      set box [$inst getBBox]
      set field_south [expr {min($field_south, [$box yMin] / double($dbu))}]
      set field_east [expr {max($field_east, [$box xMax] / double($dbu))}]
    }
  }
  if {$field_east == -Inf} {
    error "memory BIST: no SRAM field"
  }
  set y0 $core_y0
  set y1 [expr {$y0 + $mbist_region_rows * $row_height}]
  if {$y1 > $field_south - $sram_halo} {
    error "memory BIST: $mbist_region_rows rows reach into the SRAM field"
  }
  set width [expr {$mbist_area / $mbist_region_density / ($y1 - $y0)}]
  set x1 [expr {floor($field_east / $site_width) * $site_width}]
  set x0 [snap [expr {max($core_x0, $x1 - $width)}] $site_width]
  set region [odb::dbRegion_create $block mbist]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  odb::dbGroup_create $region mbist
  puts [format "region mbist: %d cells, %.0f um2, %.2f %.2f %.2f %.2f" \
    $mbist_count $mbist_area $x0 $y0 $x1 $y1]
}

# wake set region
# The wake set and the run gate stand together in the north strip, above
# the return path's band, at the middle of the core's width. From there the
# gate's trunk and the compute reset reach both ends of the block in about
# the same distance, and the request synchronizers are as near the
# mbist_start pin as the strip allows. The region is sized like the BIST
# controller's.
if {[info exists wake_cells]} {
  set flop_names {}
  foreach flop $flops {
    dict set flop_names [$flop getName] 1
  }
  set members {}
  foreach inst [$block getInsts] {
    if {[regexp $wake_cells [string map {\\ {}} [$inst getName]]]} {
      dict set members [$inst getName] $inst
    }
  }
  set wake_area 0.0
  set wake_count 0
  dict for {name inst} [own_logic $members] {
    set master [$inst getMaster]
    if {[dict exists $flop_names [$inst getName]]} {
      set area $scan_area
    } else {
      set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    set wake_area [expr {$wake_area + $area}]
    incr wake_count
  }
  if {$wake_count == 0} {
    error "wake set: no cell matches $wake_cells"
  }

  set tile_top -Inf
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ne $sram_master} {
      set tile_top [expr {max($tile_top, [[$inst getBBox] yMax] / double($dbu))}]
    }
  }
  set y0 [expr {$core_y0 + ceil(($tile_top + $sram_halo - $core_y0) / $row_height) * $row_height}]
  if {[info exists return_stages] && $return_strip eq "north"} {
    set y0 [expr {$y0 + $return_region_rows * $row_height}]
  }
  set y1 [expr {$y0 + $wake_region_rows * $row_height}]
  set width [expr {$wake_area / $wake_region_density / ($y1 - $y0)}]
  set center [expr {$core_x0 + $wake_position * ($core_x1 - $core_x0)}]
  set x0 [snap [expr {$center - $width / 2}] $site_width]
  set x1 [snap [expr {$x0 + $width}] $site_width]
  set region [odb::dbRegion_create $block wake]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  odb::dbGroup_create $region wake
  puts [format "region wake: %d cells, %.0f um2, %.2f %.2f %.2f %.2f" \
    $wake_count $wake_area $x0 $y0 $x1 $y1]
}

# pins
foreach {side layer fraction patterns} $pin_groups {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach port [get_ports $pattern] {
      lappend matched [get_full_name $port]
    }
    if {[llength $matched] == 0} {
      error "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  lassign [dict get $track_pitch $layer] x_pitch y_pitch
  if {$side in {west east}} {
    set step $y_pitch
    set length $die_height
  } else {
    set step $x_pitch
    set length $die_width
  }
  set pitch [expr {round($pin_pitch / $step) * $step}]

  # A group given as {after PATTERN} follows the pins of PATTERN at the same
  # pitch, so that adding it moves none of them.
  if {[lindex $fraction 0] eq "after"} {
    set offsets {}
    foreach port [get_ports [lindex $fraction 1]] {
      set box [[lindex [[[ord::get_db_block] findBTerm [get_full_name $port]] getBPins] 0] getBBox]
      lappend offsets [expr {$side in {west east} ? ([$box yMin] + [$box yMax]) / 2.0 / $dbu :
        ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
    if {[llength $offsets] == 0} {
      error "no placed pin matches [lindex $fraction 1]"
    }
    set first [expr {[tcl::mathfunc::max {*}$offsets] + $pitch}]
  } else {
    set first [expr {$fraction * $length - ([llength $names] - 1) * $pitch / 2.0}]
  }
  set first [expr {round($first / $step) * $step}]
  set index 0
  foreach name $names {
    set offset [expr {$first + $index * $pitch}]
    switch $side {
      west  { set location [list 0 $offset] }
      east  { set location [list $die_width $offset] }
      south { set location [list $offset 0] }
      north { set location [list $offset $die_height] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# ties
foreach tie $tie_cells {
  repair_tie_fanout [lindex [get_lib_pins */$tie] 0]
}

save_stage 1_floorplan
