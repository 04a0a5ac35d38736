# Floorplan and scan check of a placed level
#
# Run from the project's root as: LEVEL=qra_tile openroad -no_init -exit scripts/check_floorplan.tcl
# DEF, SETTINGS and SDC_FILE name other inputs than the level's placed DEF,
# layout settings and constraints, such as a routed DEF or an older
# release's settings. The script exits with 1 on any failure, also when an
# input is missing or cannot be read.

set failures 0
set passes 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc pass {message} {
  puts "ok   $message"
  incr ::passes
}

proc finish {} {
  puts "floorplan: $::passes passed, $::failures failed"
  exit [expr {$::failures > 0 ? 1 : 0}]
}

# A failure also prints the detail, such as the first offending items.
proc expect {condition message {detail ""}} {
  if {[uplevel 1 [list expr $condition]]} {
    pass $message
  } elseif {$detail ne ""} {
    fail "$message: $detail"
  } else {
    fail $message
  }
}

# Targets by level: outline, pin edges and layers, stream pairs that must
# leave at the same offset, macro rules, the largest distance in um from
# a standard cell to a spare cluster, the chain and count of spare flops
# in use (none where empty, and then no spare cell may be in use), and where
# a clock has a run gate, its wake region, the wake set's flops and the
# region's largest offset in um from the middle of the core's width.
set targets {
  qra_tile {
    utilization 0.60
    aspect 2.0
    pins {
      {in_*} west Metal3
      {out_*} east Metal3
      {scan_in*} west Metal3
      {scan_out*} east Metal3
      {clk rst_n scan_en test_mode} north {}
    }
    pairs {in_ out_ scan_in scan_out}
    corner_pins {}
    srams 0
    tiles 0
    spare_reach 150.0
    used_spare_flops {}
  }
  qra_top {
    utilization 0.52
    aspect 0.4
    pins {
      {factor_* prior_*} west {}
      {ahb_* hclk hresetn irq scan_* test_mode mbist_*} south {}
      {clk rst_n} north {}
    }
    pairs {}
    corner_pins {clk rst_n}
    srams 8
    tiles 1
    spare_reach 250.0
    used_spare_flops {}
    wake {clock clk region wake flops u_wake.* offset 50.0}
  }
}

# spare cluster contents: role, master and count, where a count of 0 means
# one or more
set spare_plan {
  inv sg13g2_inv_2 2
  nand sg13g2_nand2_1 2
  nor sg13g2_nor2_1 2
  aoi sg13g2_a21oi_1 1
  oai sg13g2_o21ai_1 1
  mux sg13g2_mux2_1 1
  xor sg13g2_xor2_1 1
  buf sg13g2_buf_4 1
  delay sg13g2_dlygate4sd3_1 1
  flop sg13g2_sdfrbpq_1 2
  tielo sg13g2_tielo 0
  tiehi sg13g2_tiehi 1
}
set spare_roles {}
foreach {role master count} $spare_plan {
  dict set spare_roles $role $master
}
set spare_tie_limit 8

if {[catch {
  set level $::env(LEVEL)
  set project_dir [file dirname [file dirname [file normalize [info script]]]]
  set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "$project_dir/build/$level"}]
  set def_file [expr {[info exists ::env(DEF)] ? $::env(DEF) : "$build/6_place.def"}]
  set settings [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "$project_dir/flow/$level/settings.tcl"}]
  set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "$project_dir/constraints/$level.sdc"}]
  set target [dict get $targets $level]
  source $settings

  read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
  read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
  read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  foreach lib [dict get $macro_libs slow] {
    read_liberty $lib
  }
  read_def $def_file
  read_sdc $sdc_file

  # the limits that the level's sign-off configuration includes
  set handle [open $project_dir/signoff/$level.toml]
  set configuration [read $handle]
  close $handle
  if {![regexp -line {^include\s*=\s*"([^"]+)"} $configuration -> limits_file]} {
    error "signoff/$level.toml includes no limits"
  }
  set limits_file $project_dir/$limits_file
  set handle [open $limits_file]
  set limits [read $handle]
  close $handle
  if {![regexp -line {^top_layer\s*=\s*"(\w+)"} $limits -> top_layer] ||
      ![regexp -line {^top_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer]} {
    error "no routing layers in $limits_file"
  }
} message]} {
  fail "inputs could not be read: $message"
  finish
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc level_of {layer_name} {
  set layer [$::tech findLayer $layer_name]
  if {$layer == "NULL"} {
    error "unknown layer $layer_name"
  }
  return [$layer getRoutingLevel]
}

proc lib_cell {inst} {
  return [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
}

proc is_kind {inst property} {
  set cell [lib_cell $inst]
  return [expr {$cell ne "" && [get_property $cell $property]}]
}

# A timer without the clock gate property knows the kit's gates by name.
proc is_clock_gate {inst} {
  set cell [lib_cell $inst]
  if {$cell eq ""} {
    return 0
  }
  if {[catch {get_property $cell is_clock_gate} gate]} {
    set gate [string match *lgcp* [get_name $cell]]
  }
  return $gate
}

proc is_latch {inst} {
  set master [$inst getMaster]
  return [expr {[$master findMTerm CLK] == "NULL" &&
    ([$master findMTerm GATE_N] != "NULL" || [$master findMTerm GATE] != "NULL")}]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Antenna diodes that routing adds on long nets are no loads.
proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
      lappend loads $iterm
    }
  }
  return $loads
}

# routing layers
set top_level [level_of $top_layer]
set supply_level [level_of $top_supply_layer]
expect {$max_signal_layer eq $top_layer} "settings: highest signal layer $max_signal_layer, limit $top_layer"
foreach range [list $signal_layers $clock_layers] {
  set upper [lindex [split $range -] 1]
  expect {[level_of $upper] <= $top_level} "settings: routing range $range, limit $top_layer"
}
set grid_layers [concat Metal1 $grid_pin_layers]
foreach {layer width pitch offset} $grid_straps {
  lappend grid_layers $layer
}
foreach {name cells halo straps connects} $macro_grids {
  foreach {layer width pitch offset} $straps {
    lappend grid_layers $layer
  }
  lappend grid_layers {*}[concat {*}$connects]
}
foreach layers $grid_connects {
  lappend grid_layers {*}$layers
}
foreach layer [lsort -unique $grid_layers] {
  expect {[level_of $layer] <= $supply_level} "settings: grid layer $layer, limit $top_supply_layer"
}

set high_wires 0
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  set limit [expr {$supply ? $supply_level : $top_level}]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [$wire getTechVia]
        if {$via == "NULL"} {
          set via [$wire getBlockVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$wire getTechLayer]
      }
      if {[$layer getRoutingLevel] > $limit} {
        incr high_wires
      }
    }
  }
  set wire [$net getWire]
  if {$wire != "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer != "NULL" && [$layer getRoutingLevel] > $limit} {
        incr high_wires
        break
      }
    }
  }
}
expect {$high_wires == 0} "design: no wire above $top_layer (signals) or $top_supply_layer (supply), $high_wires found"

set high_pins 0
foreach bterm [$block getBTerms] {
  set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_level : $top_level}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $limit} {
        incr high_pins
      }
    }
  }
}
expect {$high_pins == 0} "design: no pin above its layer limit, $high_pins found"

# outline and utilization
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_height / $core_width}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match *fill* [$master getName]] ||
      [string match *decap* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$cell_area / ($core_width * $core_height)}]
set target_utilization [dict get $target utilization]
set target_aspect [dict get $target aspect]
expect {abs($core_utilization - $target_utilization) < 1e-6} \
  "settings: utilization target $core_utilization is $target_utilization"
expect {abs($core_aspect - $target_aspect) < 1e-6} "settings: aspect $core_aspect is $target_aspect"
expect {abs($utilization - $target_utilization) <= 0.06} \
  [format "design: utilization %.1f%% within 6 points of %.0f%%" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
expect {abs($aspect / $target_aspect - 1.0) <= 0.15} \
  [format "design: core %.1f x %.1f um, height over width %.2f within 15%% of %.2f" $core_width $core_height $aspect $target_aspect]

# pins
proc pin_box {bterm} {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
    }
  }
  return [lindex $boxes 0]
}

proc pin_side {box} {
  lassign $box x0 y0 x1 y1
  set die [$::block getDieArea]
  if {$x0 <= [$die xMin]} { return west }
  if {$x1 >= [$die xMax]} { return east }
  if {$y0 <= [$die yMin]} { return south }
  if {$y1 >= [$die yMax]} { return north }
  return inside
}

proc settings_side {name} {
  foreach {side layer fraction patterns} $::pin_groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return [list $side $layer]
      }
    }
  }
  return {}
}

set unplaced {}
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [pin_box $bterm]
  if {$box eq ""} {
    lappend unplaced $name
    continue
  }
  foreach {patterns side layer} [dict get $target pins] {
    foreach pattern $patterns {
      if {![string match $pattern $name]} {
        continue
      }
      if {[pin_side $box] ne $side || ($layer ne "" && [lindex $box 4] ne $layer)} {
        lappend misplaced "$name on [pin_side $box] [lindex $box 4]"
      }
      set planned [settings_side $name]
      if {[lindex $planned 0] ne $side || ($layer ne "" && [lindex $planned 1] ne $layer)} {
        lappend misplaced "$name set to $planned"
      }
    }
  }
}
expect {[llength $unplaced] == 0} "design: every port has a pin" \
  "[llength $unplaced] without, such as [join [lrange $unplaced 0 4] {, }]"
expect {[llength $misplaced] == 0} "design and settings: pins on their edges and layers" \
  "[llength $misplaced] wrong, such as [join [lrange $misplaced 0 4] {, }]"

foreach {from to} [dict get $target pairs] {
  set unmatched {}
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match ${from}* $name]} {
      continue
    }
    set partner [$block findBTerm $to[string range $name [string length $from] end]]
    if {$partner == "NULL"} {
      lappend unmatched "$name has no partner"
      continue
    }
    lassign [pin_box $bterm] x0 y0 x1 y1 layer
    lassign [pin_box $partner] u0 v0 u1 v1 partner_layer
    if {$y0 + $y1 != $v0 + $v1 || $layer ne $partner_layer} {
      lappend unmatched $name
    }
    incr count
  }
  expect {$count > 0 && [llength $unmatched] == 0} "design: $count ${from}* pins at the offsets and layers of ${to}*" \
    "[llength $unmatched] apart, such as [join [lrange $unmatched 0 4] {, }]"
}

foreach name [dict get $target corner_pins] {
  lassign [pin_box [$block findBTerm $name]] x0 y0 x1 y1
  expect {$x0 >= [$die xMin] + 0.8 * [$die dx]} "design: $name at the east corner of the north edge"
}

# macros: keep-outs, orientation and channels
proc pin_edge {inst} {
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    set sum [expr {$sum + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  set box [$inst getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2.0}]
  return [expr {$count > 0 && $sum / $count > $middle ? "top" : "bottom"}]
}

set srams {}
set tiles {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  lappend macros $inst
  if {[string match RM_IHPSG13_* [$master getName]]} {
    lappend srams $inst
  } else {
    lappend tiles $inst
  }
}
expect {[llength $srams] == [dict get $target srams]} "design: [llength $srams] SRAMs, [dict get $target srams] planned"
if {[dict get $target tiles]} {
  expect {[llength $tiles] >= 4 && [llength $tiles] <= 6} "design: [llength $tiles] tiles, 4 to 6 planned"
} else {
  expect {[llength $tiles] == 0} "design: no hard macro in the tile"
}

set outside 0
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    incr outside
  }
}
expect {$outside == 0} "design: every macro inside the core" "$outside outside"

if {[llength $srams] > 0} {
  # The routed top holds some 200,000 cells with its fill, so each cell is
  # read once and tested against every halo.
  set intruders 0
  set halo [expr {round($sram_halo * $dbu)}]
  set halos {}
  foreach sram $srams {
    set box [$sram getBBox]
    lappend halos [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set cell [$inst getBBox]
    set cell_x0 [$cell xMin]
    set cell_y0 [$cell yMin]
    set cell_x1 [$cell xMax]
    set cell_y1 [$cell yMax]
    foreach box $halos {
      lassign $box x0 y0 x1 y1
      if {$cell_x1 > $x0 && $cell_x0 < $x1 && $cell_y1 > $y0 && $cell_y0 < $y1} {
        incr intruders
      }
    }
  }
  expect {$intruders == 0} "design: no cell within the $sram_halo um halo of an SRAM" "$intruders found"

  # two columns of four, each pair with its pins facing the channel between
  set columns {}
  foreach sram $srams {
    dict lappend columns [[$sram getBBox] xMin] $sram
  }
  expect {[dict size $columns] == 2} "design: SRAMs in two columns"
  set facing 0
  dict for {x column} $columns {
    set column [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $column]
    foreach {lower upper} $column {
      set lower_pins [pin_edge $lower]
      set upper_pins [pin_edge $upper]
      if {$lower_pins eq "top" && $upper_pins eq "bottom"} {
        incr facing
      }
    }
  }
  expect {$facing == 4} "design: SRAMs mirrored in pairs with their pins facing a shared channel" \
    "$facing of 4 pairs"

  # Memory BIST: the controller south of the SRAM field and out of the gap
  # between the columns, and every BIST input of an SRAM driven from the
  # strip outside its column, where the pair channels open.
  if {[info exists mbist_cells] && [dict size $columns] == 2} {
    lassign [lsort -integer [dict keys $columns]] west_x east_x
    set west_edge [tcl::mathfunc::max {*}[lmap sram [dict get $columns $west_x] {[$sram getBBox] xMax}]]
    set field_south [tcl::mathfunc::min {*}[lmap sram $srams {[$sram getBBox] yMin}]]
    set field_north [tcl::mathfunc::max {*}[lmap sram $srams {[$sram getBBox] yMax}]]
    set count 0
    set astray {}
    foreach inst [$block getInsts] {
      set name [string map {\\ {}} [$inst getName]]
      if {![regexp $mbist_cells $name]} {
        continue
      }
      incr count
      lassign [center $inst] x y
      if {$y >= [um $field_south] ||
          ($x > [um $west_edge] && $x < [um $east_x] && $y < [um $field_north])} {
        lappend astray $name
      }
    }
    expect {$count > 0 && [llength $astray] == 0} \
      "design: $count cells of the BIST controller south of the SRAM field and out of the gap between its columns" \
      "[llength $astray] elsewhere, such as [join [lrange $astray 0 2] {, }]"

    set pins 0
    set inward {}
    dict for {column_x column} $columns {
      foreach sram $column {
        set box [$sram getBBox]
        foreach iterm [$sram getITerms] {
          set pin [[$iterm getMTerm] getName]
          set bist 0
          foreach pattern $sram_bist_inputs {
            set bist [expr {$bist || [string match $pattern $pin]}]
          }
          if {!$bist || [$iterm getNet] == "NULL" || [[$iterm getNet] getFirstOutput] == "NULL"} {
            continue
          }
          incr pins

          # Repair may buffer the net along the channel, so the drive is
          # followed back through buffers to a cell at the open end.
          set open 0
          set driver [[$iterm getNet] getFirstOutput]
          while {$driver != "NULL" && !$open} {
            set inst [$driver getInst]
            lassign [center $inst] x
            set open [expr {($column_x == $west_x && $x < [um [$box xMin]]) ||
              ($column_x == $east_x && $x > [um [$box xMax]])}]
            if {![is_kind $inst is_buffer]} {
              break
            }
            set driver [[[$inst findITerm A] getNet] getFirstOutput]
          }
          if {!$open} {
            lappend inward "[$sram getName]/$pin"
          }
        }
      }
    }
    expect {$pins > 0 && [llength $inward] == 0} \
      "design: $pins BIST inputs of the SRAMs driven from the open ends of their channels" \
      "[llength $inward] driven from elsewhere, such as [join [lrange $inward 0 2] {, }]"
  }
}

if {[llength $tiles] > 0} {
  set tiles [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $tiles]
  set rows [lsort -unique [lmap tile $tiles {[$tile getBBox] yMin}]]
  set orients [lsort -unique [lmap tile $tiles {$tile getOrient}]]
  expect {[llength $rows] == 1} "design: tiles in one row"
  expect {$orients eq "R0"} "design: tiles unturned (orientations $orients)"
  set channels {}
  for {set index 1} {$index < [llength $tiles]} {incr index} {
    lappend channels [um [expr {[[[lindex $tiles $index] getBBox] xMin] - [[[lindex $tiles [expr {$index - 1}]] getBBox] xMax]}]]
  }
  set widest [tcl::mathfunc::max {*}$channels]
  set narrowest [tcl::mathfunc::min {*}$channels]
  expect {$narrowest >= 9.5 && $widest <= 15.0} "design: channels between tiles $narrowest to $widest um, 10 planned and 15 at most"
  set west_sram [tcl::mathfunc::max {*}[lmap sram $srams {[$sram getBBox] xMax}]]
  expect {$west_sram <= [[[lindex $tiles 0] getBBox] xMin]} "design: SRAMs west of tile 0"
}

# spare clusters
set clusters {}
set spare_instances {}
set strangers {}
set spare_area 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  if {![regexp {^spare_(\d+)_([a-z]+)(\d+)$} $name -> cluster role index] || ![dict exists $spare_roles $role]} {
    lappend strangers $name
    continue
  }
  dict set spare_instances $name [list $inst $cluster $role]
  dict lappend clusters $cluster [list $role $index $inst]
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set cluster_count [dict size $clusters]
expect {$cluster_count > 0 && [llength $strangers] == 0} \
  [format "design: %d spare clusters of %d cells and %.0f um2" $cluster_count [dict size $spare_instances] $spare_area] \
  [expr {$cluster_count == 0 ? "no cluster" : "[llength $strangers] spare_ cells of no planned role, such as [join [lrange $strangers 0 2] {, }]"}]

set wrong {}
dict for {cluster members} $clusters {
  foreach {role master count} $spare_plan {
    set indices {}
    foreach member $members {
      lassign $member member_role index inst
      if {$member_role ne $role} {
        continue
      }
      lappend indices $index
      if {[[$inst getMaster] getName] ne $master} {
        lappend wrong "[$inst getName] is [[$inst getMaster] getName]"
      }
    }
    set expected [expr {$count > 0 ? $count : max(1, [llength $indices])}]
    set planned {}
    for {set index 0} {$index < $expected} {incr index} {
      lappend planned $index
    }
    if {[lsort -integer $indices] ne $planned} {
      lappend wrong "spare_${cluster} has ${role} [join [lsort -integer $indices] {,}], planned [join $planned {,}]"
    }
  }
}
expect {$cluster_count > 0 && [llength $wrong] == 0} "design: every spare cluster holds the planned cells" \
  [expr {$cluster_count == 0 ? "no cluster" : "[llength $wrong] found, such as [join [lrange $wrong 0 2] {, }]"}]

set loose {}
dict for {name entry} $spare_instances {
  if {[[lindex $entry 0] getPlacementStatus] ne "FIRM"} {
    lappend loose "$name [[lindex $entry 0] getPlacementStatus]"
  }
}
expect {$cluster_count > 0 && [llength $loose] == 0} "design: every spare cell fixed" \
  [expr {$cluster_count == 0 ? "no cluster" : "[llength $loose] not, such as [join [lrange $loose 0 2] {, }]"}]

# A cluster's centre is the centre of the bounding box of its cells.
set centres {}
dict for {cluster members} $clusters {
  set boxes [lmap member $members {[lindex $member 2] getBBox}]
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  lappend centres [list spare_$cluster [um [expr {($x0 + $x1) / 2.0}]] [um [expr {($y0 + $y1) / 2.0}]]]
}
set spare_reach [dict get $target spare_reach]
set worst 0.0
set worst_cell ""
set worst_cluster ""
if {$cluster_count > 0} {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced] || [dict exists $spare_instances [$inst getName]] ||
        [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} ||
        [string match *fill* [$master getName]] || [string match *decap* [$master getName]]} {
      continue
    }
    lassign [center $inst] x y
    set nearest ""
    foreach centre $centres {
      lassign $centre cluster cluster_x cluster_y
      set distance [expr {hypot($x - $cluster_x, $y - $cluster_y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set nearest_cluster $cluster
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_cell [$inst getName]
      set worst_cluster $nearest_cluster
    }
  }
}
if {$cluster_count > 0} {
  expect {$worst <= $spare_reach} \
    [format "design: largest distance from a standard cell to a spare cluster %.1f um (%s to %s), limit %.0f um" \
      $worst $worst_cell $worst_cluster $spare_reach]
} else {
  fail [format "design: largest distance from a standard cell to a spare cluster, limit %.0f um: no cluster" $spare_reach]
}

# spare cells in use
# A spare cell is in use when its output drives a load. Its inputs must then
# all be on logic, none left on a tie net of a cluster.
proc output_loaded {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net != "NULL" &&
        ([llength [input_loads $net]] > 0 || [llength [$net getBTerms]] > 0)} {
      return 1
    }
  }
  return 0
}

proc by_kind {counts} {
  set parts {}
  foreach {role master count} $::spare_plan {
    if {[dict exists $counts $role]} {
      lappend parts "$role [dict get $counts $role]"
    }
  }
  return [join $parts {, }]
}

set used_spares {}
set used_kinds {}
set free_kinds {}
dict for {name entry} $spare_instances {
  lassign $entry inst cluster role
  if {$role in {tielo tiehi}} {
    continue
  }
  if {[output_loaded $inst]} {
    dict set used_spares $name $entry
    dict incr used_kinds $role
  } else {
    dict incr free_kinds $role
  }
}
set used_count [dict size $used_spares]
set free_count [tcl::mathop::+ 0 {*}[dict values $free_kinds]]
set used_flop_count [expr {[dict exists $used_kinds flop] ? [dict get $used_kinds flop] : 0}]
lassign [dict get $target used_spare_flops] used_chain planned_used_flops
set in_use "$used_count spare cells in use[expr {$used_count > 0 ? " ([by_kind $used_kinds])" : ""}]"
set left "$free_count left ([by_kind $free_kinds])"
if {$used_chain eq ""} {
  expect {$used_count == 0} "design: $in_use, none planned, and $left" \
    "such as [join [lrange [dict keys $used_spares] 0 2] {, }]"
} else {
  expect {$used_count > 0 && $used_flop_count == $planned_used_flops} \
    "design: $in_use, $planned_used_flops flops planned, and $left"
}

set off_logic {}
dict for {name entry} $used_spares {
  foreach iterm [[lindex $entry 0] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    set driver [expr {$net == "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver == "NULL" && ($net == "NULL" || [llength [$net getBTerms]] == 0)} {
      lappend off_logic "$name/$pin open"
    } elseif {[regexp {^spare_\d+_(low|high)\d+$} [$net getName]] ||
              ($driver != "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]])} {
      lappend off_logic "$name/$pin on the tie net [$net getName]"
    }
  }
}
if {$used_count > 0} {
  expect {[llength $off_logic] == 0} "design: every input of the $used_count spare cells in use on logic" \
    "[llength $off_logic] not, such as [join [lrange $off_logic 0 2] {, }]"
}

# Every input of a free spare gate or flop is tied within its cluster, the
# flops' D, SCD and SCE low and RESET_B high, and the flops' CLK is left to
# the clock check below.
set untied {}
dict for {name entry} $spare_instances {
  lassign $entry inst cluster role
  if {$role in {tielo tiehi} || [dict exists $used_spares $name]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {$role eq "flop" && $pin eq "CLK"} {
      continue
    }
    set net [$iterm getNet]
    set driver [expr {$net == "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver == "NULL"} {
      lappend untied "$name/$pin open"
      continue
    }
    set tie [[$driver getInst] getName]
    set tie_role [expr {[dict exists $spare_instances $tie] ? [lindex [dict get $spare_instances $tie] 2] : ""}]
    if {$tie_role ni {tielo tiehi} || [lindex [dict get $spare_instances $tie] 1] ne $cluster} {
      lappend untied "$name/$pin on $tie"
    } elseif {$role eq "flop" && $tie_role ne [expr {$pin eq "RESET_B" ? "tiehi" : "tielo"}]} {
      lappend untied "$name/$pin on $tie"
    }
  }
}
dict for {name entry} $spare_instances {
  lassign $entry inst cluster role
  if {$role ni {tielo tiehi}} {
    continue
  }
  set net [[$inst findITerm [expr {$role eq "tielo" ? "L_LO" : "L_HI"}]] getNet]
  set loads [expr {$net == "NULL" ? {} : [input_loads $net]}]
  if {[llength $loads] > $spare_tie_limit} {
    lappend untied "$name drives [llength $loads] inputs"
  }
  foreach iterm $loads {
    set load [[$iterm getInst] getName]
    if {![dict exists $spare_instances $load] || [lindex [dict get $spare_instances $load] 1] ne $cluster} {
      lappend untied "$name drives $load"
    }
  }
}
expect {$cluster_count > 0 && [llength $untied] == 0} \
  "design: every input of a free spare on a tie cell of its cluster, at most $spare_tie_limit to a tie cell" \
  [expr {$cluster_count == 0 ? "no cluster" : "[llength $untied] found, such as [join [lrange $untied 0 2] {, }]"}]

# run gate and wake set
# The run gate is the clock gate that the clock port reaches through buffers
# alone. It stands with the wake set's flops and its enable logic in an
# exclusive region in the middle of the north strip, and the clock's spare
# flops hang behind it, so that a change in metal cannot add a flop to the
# wake branch.
proc clock_branch {net} {
  set nets {}
  set gates {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $nets [$net getName]]} {
      continue
    }
    dict set nets [$net getName] 1
    foreach iterm [input_loads $net] {
      set inst [$iterm getInst]
      if {[is_clock_gate $inst]} {
        lappend gates $inst
      } elseif {[is_kind $inst is_buffer] || [is_kind $inst is_inverter]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return [list $nets [lsort -unique $gates]]
}

proc inside {inst box} {
  set cell [$inst getBBox]
  return [expr {[$cell xMin] >= [$box xMin] && [$cell yMin] >= [$box yMin] &&
    [$cell xMax] <= [$box xMax] && [$cell yMax] <= [$box yMax]}]
}

if {[dict exists $target wake]} {
  set wake [dict get $target wake]
  set clock_name [dict get $wake clock]
  set port [$block findBTerm $clock_name]
  set wake_box ""
  set region [$block findRegion [dict get $wake region]]
  set region_faults {}
  if {$region == "NULL" || [llength [$region getBoundaries]] != 1} {
    lappend region_faults "no region [dict get $wake region] of one box"
  } else {
    set wake_box [lindex [$region getBoundaries] 0]
    if {[$region getRegionType] ne "EXCLUSIVE"} {
      lappend region_faults "[$region getRegionType], not exclusive"
    }
    set middle [expr {([$core xMin] + [$core xMax]) / 2.0}]
    set offset [um [expr {([$wake_box xMin] + [$wake_box xMax]) / 2.0 - $middle}]]
    if {abs($offset) > [dict get $wake offset]} {
      lappend region_faults [format "%+.1f um from the core's middle" $offset]
    }
    set tile_top [tcl::mathfunc::max 0 {*}[lmap tile $tiles {[$tile getBBox] yMax}]]
    if {[$wake_box yMin] < $tile_top} {
      lappend region_faults [format "below the tiles' top at %.1f um" [um $tile_top]]
    }
  }
  set region_text [expr {$wake_box eq "" ? "" : [format " at %.1f %.1f %.1f %.1f um" \
    [um [$wake_box xMin]] [um [$wake_box yMin]] [um [$wake_box xMax]] [um [$wake_box yMax]]]}]
  expect {[llength $region_faults] == 0} \
    "design: exclusive region [dict get $wake region]$region_text, in the middle of the core's width within [dict get $wake offset] um and above the tiles" \
    [join $region_faults {, }]

  # gate and its enable
  lassign [clock_branch [$port getNet]] wake_nets gates
  set gate [expr {[llength $gates] == 1 ? [lindex $gates 0] : ""}]
  set gate_name [expr {$gate eq "" ? "" : [$gate getName]}]
  if {$gate eq ""} {
    fail "design: run gate of $clock_name in the wake region: [llength $gates] clock gates reached from the port"
  } else {
    expect {$wake_box ne "" && [inside $gate $wake_box]} "design: run gate $gate_name of $clock_name in the wake region" \
      [format "at %.1f %.1f um" {*}[center $gate]]
  }

  # The enable is followed back through buffers to the logic that makes it.
  set drivers {}
  if {$gate ne ""} {
    set net [[$gate findITerm GATE] getNet]
    while {$net != "NULL" && [$net getFirstOutput] != "NULL"} {
      set inst [[$net getFirstOutput] getInst]
      lappend drivers $inst
      if {![is_kind $inst is_buffer] && ![is_kind $inst is_inverter]} {
        break
      }
      set net [[$inst findITerm A] getNet]
    }
  }
  set astray [lmap inst $drivers {expr {$wake_box ne "" && [inside $inst $wake_box] ? [continue] : [$inst getName]}}]
  expect {[llength $drivers] > 0 && [llength $astray] == 0} \
    "design: enable of the run gate driven from the wake region ([join [lmap inst $drivers {$inst getName}] { from }])" \
    [expr {[llength $drivers] == 0 ? "no driver" : "[join $astray {, }] outside"}]

  # wake set
  set count 0
  set astray {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![string match [dict get $wake flops] $name] || [$inst findITerm CLK] == "NULL"} {
      continue
    }
    incr count
    if {$wake_box eq "" || ![inside $inst $wake_box]} {
      lappend astray [format "%s at %.1f %.1f um" $name {*}[center $inst]]
    }
  }
  expect {$count > 0 && [llength $astray] == 0} "design: $count flops of the wake set [dict get $wake flops] in the wake region" \
    [expr {$count == 0 ? "none found" : "[llength $astray] outside, such as [join [lrange $astray 0 2] {, }]"}]

  # spare flops behind the gate
  set gated_nets {}
  if {$gate ne ""} {
    lassign [clock_branch [[$gate findITerm GCLK] getNet]] gated_nets
  }
  set behind 0
  set wrong {}
  dict for {name entry} $spare_instances {
    lassign $entry inst cluster role
    if {$role ne "flop"} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net == "NULL"} {
      continue
    }
    if {[dict exists $wake_nets [$net getName]]} {
      lappend wrong "$name/CLK on the wake branch ([$net getName])"
    } elseif {[dict exists $gated_nets [$net getName]]} {
      incr behind
    }
  }
  expect {$gate ne "" && $behind > 0 && [llength $wrong] == 0} \
    "design: $behind spare flops clocked behind the run gate and none on the wake branch" \
    [expr {[llength $wrong] == 0 ? "no run gate or no spare flop behind it" : "[llength $wrong] found, such as [join [lrange $wrong 0 2] {, }]"}]
}

# scan chains
# Free spare flops are kept apart from the functional ones and the spare
# flops in use, which the chains take.
set flops {}
set spare_flops {}
set sta_cell {}
foreach cell [all_registers -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {[dict exists $spare_instances [$inst getName]] && ![dict exists $used_spares [$inst getName]]} {
    dict set spare_flops [$inst getName] $cell
  } elseif {![[$inst getMaster] isBlock]} {
    dict set flops [$inst getName] $inst
    dict set sta_cell [$inst getName] $cell
  }
}
set plain {}
dict for {name inst} $flops {
  if {[$inst findITerm SCD] == "NULL"} {
    lappend plain $name
  }
}
expect {[llength $plain] == 0} "design: [dict size $flops] flops, all scan flops" \
  "[llength $plain] plain, such as [join [lrange $plain 0 2] {, }]"

# Repairs may put buffers or pairs of inverters on the scan path, so the
# chain is followed through both, and an inverted bit counts as a fault.
proc through_buffers {iterms {inverted 0}} {
  set result {}
  foreach iterm $iterms {
    set inst [$iterm getInst]
    if {[is_kind $inst is_buffer]} {
      lappend result {*}[through_buffers [input_loads [[$inst findITerm X] getNet]] $inverted]
    } elseif {[is_kind $inst is_inverter]} {
      lappend result {*}[through_buffers [input_loads [[$inst findITerm Y] getNet]] [expr {!$inverted}]]
    } elseif {$inverted} {
      lappend result inverted
    } else {
      lappend result $iterm
    }
  }
  return $result
}

proc driver_through_buffers {net} {
  set inverted 0
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[is_kind $inst is_buffer]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[is_kind $inst is_inverter]} {
      set net [[$inst findITerm A] getNet]
      set inverted [expr {!$inverted}]
    } else {
      return [expr {$inverted ? "inverted" : $inst}]
    }
  }
}

# Synchronizer pairs, as the stitch finds them: a first stage feeds only the
# D pin of a second stage, and its own D comes from a register of another
# clock or from a constant (a D pin behind a tie cell is its own startpoint).
set clock_of {}
foreach clock [all_clocks] {
  foreach cell [all_registers -clock $clock -cells] {
    dict set clock_of [[sta::sta_to_db_inst $cell] getName] [get_name $clock]
  }
}
set first_stages {}
dict for {name inst} $flops {
  set q [[$inst findITerm Q] getNet]
  if {$q == "NULL" || ![dict exists $clock_of $name]} {
    continue
  }
  set data {}
  foreach iterm [input_loads $q] {
    if {[[$iterm getMTerm] getName] eq "D"} {
      lappend data $iterm
    }
  }
  if {[llength $data] != 1 || ![dict exists $flops [[[lindex $data 0] getInst] getName]]} {
    continue
  }
  set local 0
  set foreign 0
  foreach pin [get_pins -of_objects [dict get $sta_cell $name]] {
    if {[get_name $pin] ne "D"} {
      continue
    }
    foreach start [get_fanin -to $pin -startpoints_only -flat] {
      if {[get_property $start is_port]} {
        set local 1
        continue
      }
      set source [[sta::sta_to_db_inst [get_cells -of_objects $start]] getName]
      if {$source eq $name || ![dict exists $clock_of $source]} {
        continue
      }
      if {[dict get $clock_of $source] eq [dict get $clock_of $name]} {
        set local 1
      } else {
        set foreign 1
      }
    }
  }
  if {$foreign || !$local} {
    dict set first_stages $name [[[lindex $data 0] getInst] getName]
  }
}

# Synchronizer wrappers, found by the names of their flops whatever drives
# them: <path>.first_stage and then <path>.q, each with the suffix that
# synthesis gave the flop. The first stage feeds its second stage's D and,
# on the chain, its SCD, and nothing else.
set wrapper_firsts {}
set wrapper_seconds {}
dict for {name inst} $flops {
  set plain_name [string map {\\ {}} $name]
  if {[regexp {^(.+)\.first_stage(\W.*)?$} $plain_name -> path]} {
    dict lappend wrapper_firsts $path $inst
  } elseif {[regexp {^(.+)\.q(\W.*)?$} $plain_name -> path]} {
    dict lappend wrapper_seconds $path $inst
  }
}
set wrapper_faults {}
dict for {path firsts} $wrapper_firsts {
  set seconds [expr {[dict exists $wrapper_seconds $path] ? [dict get $wrapper_seconds $path] : {}}]
  if {[llength $firsts] != 1 || [llength $seconds] != 1} {
    lappend wrapper_faults "$path has [llength $firsts] first and [llength $seconds] second stages"
    continue
  }
  set first [lindex $firsts 0]
  set second [lindex $seconds 0]
  dict set first_stages [$first getName] [$second getName]
  set net [[$first findITerm Q] getNet]
  set loads {}
  if {$net != "NULL"} {
    foreach iterm [through_buffers [input_loads $net]] {
      if {$iterm eq "inverted"} {
        lappend loads "an inverted input"
      } else {
        lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    foreach bterm [$net getBTerms] {
      lappend loads "the port [$bterm getName]"
    }
  }
  if {[lsort $loads] ne [lsort [list "[$second getName]/D" "[$second getName]/SCD"]]} {
    lappend wrapper_faults "[$first getName] feeds [expr {$loads eq "" ? "nothing" : [join $loads {, }]}]"
  }
}
expect {[llength $wrapper_faults] == 0} \
  "design: [dict size $wrapper_firsts] synchronizer wrappers, each first stage feeding only its second stage's D and SCD" \
  [join $wrapper_faults {, }]

# The top's own chains and the tile's run between lockup latches or between
# the ports, over flops of their clock.
set on_chain {}
set chain_position {}
set chain_lengths {}
set chain_faults {}
set sync_faults {}
foreach {index clock} $scan_chains {
  set in_port [$block findBTerm "$scan_in_port\[$index\]"]
  set out_port [$block findBTerm "$scan_out_port\[$index\]"]
  if {$in_port == "NULL" || $out_port == "NULL"} {
    lappend chain_faults "chain $index has no ports"
    continue
  }
  set loads [through_buffers [input_loads [$in_port getNet]]]
  set west ""
  set net [$in_port getNet]
  if {[llength $loads] == 1 && [lindex $loads 0] ne "inverted" && [is_latch [[lindex $loads 0] getInst]]} {
    set west [[lindex $loads 0] getInst]
    set net [[$west findITerm Q] getNet]
  }
  set order {}
  set east ""
  set foreign_flops 0
  while 1 {
    set scan_loads {}
    foreach iterm [through_buffers [input_loads $net]] {
      if {$iterm eq "inverted"} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" || ($pin eq "D" && [is_latch $inst])} {
        lappend scan_loads $iterm
      }
    }
    if {[llength $scan_loads] == 0} {
      break
    }
    if {[llength $scan_loads] > 1} {
      lappend chain_faults "chain $index splits after [llength $order] flops"
      break
    }
    set inst [[lindex $scan_loads 0] getInst]
    if {[is_latch $inst]} {
      set east $inst
      break
    }
    if {[dict exists $on_chain [$inst getName]]} {
      lappend chain_faults "chain $index meets [$inst getName] twice"
      break
    }
    if {[dict exists $clock_of [$inst getName]] && [dict get $clock_of [$inst getName]] ne $clock} {
      incr foreign_flops
    }
    dict set on_chain [$inst getName] $index
    lappend order $inst
    set net [[$inst findITerm Q] getNet]
  }
  set last [expr {$east ne "" ? $east : ($order ne "" ? [lindex $order end] : $west)}]
  if {$last eq "" || [driver_through_buffers [$out_port getNet]] ne $last} {
    lappend chain_faults "chain $index does not reach its scan_out"
  }
  if {($west eq "") != ($east eq "")} {
    lappend chain_faults "chain $index has a lockup latch at one end only"
  }
  if {$foreign_flops > 0} {
    lappend chain_faults "chain $index on $clock holds $foreign_flops flops of another clock"
  }

  # West to east, and synchronizers whole. The stitch orders flops by
  # columns of the global placement, and legalizing moves them a little, so
  # a step back west of up to three columns is allowed. Spare flops in use
  # stay in their clusters, so the direction is judged without them.
  set stitched {}
  foreach inst $order {
    if {![dict exists $used_spares [$inst getName]]} {
      lappend stitched $inst
    }
  }
  set westward {}
  set previous {}
  foreach inst $stitched {
    set x [lindex [center $inst] 0]
    if {$previous ne "" && $x < $previous - 3 * $scan_column_width} {
      lappend westward [format "%s by %.0f um" [$inst getName] [expr {$previous - $x}]]
    }
    set previous $x
  }
  if {[llength $westward] > 0} {
    lappend chain_faults "chain $index steps west at [join [lrange $westward 0 2] {, }]"
  }
  if {[llength $stitched] > 1} {
    lassign [center [lindex $stitched 0]] first_x
    lassign [center [lindex $stitched end]] last_x
    if {$first_x >= $last_x} {
      lappend chain_faults "chain $index does not run from west to east"
    }
  }

  # no chain starts or ends at a first stage
  if {[llength $order] > 0 && [dict exists $first_stages [[lindex $order 0] getName]]} {
    lappend sync_faults "chain $index starts at the first stage [[lindex $order 0] getName]"
  }
  if {[llength $order] > 0 && [dict exists $first_stages [[lindex $order end] getName]]} {
    lappend sync_faults "chain $index ends on the first stage [[lindex $order end] getName]"
  }
  for {set position 0} {$position < [llength $order] - 1} {incr position} {
    set name [[lindex $order $position] getName]
    if {[dict exists $first_stages $name] &&
        [dict get $first_stages $name] ne [[lindex $order [expr {$position + 1}]] getName]} {
      lappend sync_faults "chain $index goes on from the first stage $name elsewhere than to its second stage"
    }
  }
  set ends [expr {$west eq "" ? "between the ports" : "between lockup latches"}]
  pass "chain $index: [llength $order] flops on $clock, $ends"
  dict set chain_lengths $index [llength $order]
  set position 0
  foreach inst $order {
    dict set chain_position [$inst getName] [incr position]
  }
}
expect {[llength $chain_faults] == 0} "design: chains whole, west to east" [join $chain_faults {, }]

# Spare flops in use sit on the planned chain. Its trace from scan_in passes
# through a flop only where the flop's SCD is fed from the chain and its Q
# feeds the next SCD or scan_out.
set stray_flops {}
set places {}
dict for {name entry} $used_spares {
  if {[lindex $entry 2] ne "flop"} {
    continue
  }
  if {![dict exists $on_chain $name]} {
    lappend stray_flops "$name on no chain"
    continue
  }
  set index [dict get $on_chain $name]
  set position [dict get $chain_position $name]
  if {$used_chain eq ""} {
    lappend stray_flops "$name on chain $index, where no spare flop is planned"
  } elseif {$index != $used_chain} {
    lappend stray_flops "$name on chain $index, not $used_chain"
  } else {
    lappend places [list $position $name]
  }
}
if {$used_chain ne ""} {
  set chain_length [expr {[dict exists $chain_lengths $used_chain] ? [dict get $chain_lengths $used_chain] : 0}]
  set where {}
  foreach place [lsort -integer -index 0 $places] {
    lassign $place position name
    lappend where "$name at $position"
  }
  set where [expr {$where eq "" ? "" : " ([join $where {, }] of $chain_length)"}]
  expect {$used_flop_count > 0 && [llength $stray_flops] == 0} \
    "design: $used_flop_count spare flops in use on chain $used_chain$where" \
    [expr {$used_flop_count == 0 ? "none in use" : [join $stray_flops {, }]}]
} elseif {$used_flop_count > 0} {
  fail "design: no spare flop in use: [join $stray_flops {, }]"
}
set missing 0
dict for {name inst} $flops {
  if {![dict exists $on_chain $name]} {
    incr missing
  }
}
expect {$missing == 0} "design: every flop on a chain" "$missing off"
expect {[llength $sync_faults] == 0} \
  "design: [dict size $first_stages] synchronizers, none split, started or ended by a chain" \
  [join $sync_faults {, }]

# Free spare flops are clocked by a functional clock and sit on no chain:
# D, SCD and SCE tied, Q without loads, and no chain reaching them.
set spare_faults {}
set spare_clocks {}
dict for {name cell} $spare_flops {
  set inst [sta::sta_to_db_inst $cell]
  if {[dict exists $on_chain $name]} {
    lappend spare_faults "$name on chain [dict get $on_chain $name]"
  }
  set clocks [get_property [get_pins -of_objects $cell -filter "lib_pin_name==CLK"] clocks]
  if {[llength $clocks] == 0} {
    lappend spare_faults "$name unclocked"
  }
  foreach clock $clocks {
    dict set spare_clocks [get_name $clock] 1
  }
  foreach pin {D SCD SCE} {
    set net [[$inst findITerm $pin] getNet]
    set driver [expr {$net == "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver == "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      lappend spare_faults "$name/$pin not tied"
    }
  }
  set net [[$inst findITerm Q] getNet]
  if {$net != "NULL" && ([llength [input_loads $net]] > 0 || [llength [$net getBTerms]] > 0)} {
    lappend spare_faults "$name/Q has loads"
  }
}
set spare_flop_count [dict size $spare_flops]
expect {$spare_flop_count > 0 && [llength $spare_faults] == 0} \
  "design: $spare_flop_count free spare flops clocked[expr {[dict size $spare_clocks] > 0 ? " ([join [dict keys $spare_clocks] {, }])" : ""}] and on no chain" \
  [expr {$spare_flop_count == 0 ? "no spare flop" : "[llength $spare_faults] found, such as [join [lrange $spare_faults 0 2] {, }]"}]

# Chains through the tiles enter tile 0 from scan_in and leave the last tile
# to scan_out, each tile's scan_out joined to the next tile's scan_in.
set tile_faults {}
foreach index $tile_chains {
  set net [[$block findBTerm "$scan_in_port\[$index\]"] getNet]
  set visited {}
  while 1 {
    set loads [through_buffers [input_loads $net]]
    if {[llength $loads] != 1 || [lindex $loads 0] eq "inverted"} {
      break
    }
    set iterm [lindex $loads 0]
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock] || [[$iterm getMTerm] getName] ne "$scan_in_port\[$index\]"} {
      break
    }
    lappend visited $inst
    set net [[$inst findITerm "$scan_out_port\[$index\]"] getNet]
  }
  set out_net [[$block findBTerm "$scan_out_port\[$index\]"] getNet]
  if {[llength $visited] != [llength $tiles] || [driver_through_buffers $out_net] ne [lindex $visited end]} {
    lappend tile_faults "chain $index passes [llength $visited] of [llength $tiles] tiles on its way to scan_out"
  }
  if {$visited ne $tiles} {
    lappend tile_faults "chain $index does not take the tiles from west to east"
  }
}
if {[llength $tile_chains] > 0} {
  expect {[llength $tile_faults] == 0} "design: chains [join $tile_chains {, }] through every tile from west to east" \
    [join $tile_faults {, }]
}

# scan_en tree
set enable [$block findBTerm $scan_enable_port]
set wide_nets 0
set reached 0
set pending [list [$enable getNet] 0]
while {[llength $pending] > 0} {
  set pending [lassign $pending net parity]
  if {[llength [input_loads $net]] > $scan_fanout} {
    incr wide_nets
  }
  foreach iterm [input_loads $net] {
    set inst [$iterm getInst]
    if {[is_kind $inst is_buffer]} {
      lappend pending [[$inst findITerm X] getNet] $parity
    } elseif {[is_kind $inst is_inverter]} {
      lappend pending [[$inst findITerm Y] getNet] [expr {1 - $parity}]
    } elseif {[[$iterm getMTerm] getName] eq "SCE" && [dict exists $flops [$inst getName]] && $parity == 0} {
      incr reached
    }
  }
}
expect {$wide_nets == 0 && $reached == [dict size $flops]} "design: scan_en reaches every flop through a tree" \
  "$reached of [dict size $flops] flops reached, $wide_nets nets over $scan_fanout loads"

finish
