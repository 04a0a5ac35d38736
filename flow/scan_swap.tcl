# Scan swap: every flop becomes a mux-D scan flop
#
# The swap runs ahead of the power grid, because on IHP scan_replace and
# similar cell swaps crash once the grid exists.

source [file join [file dirname [info script]] common.tcl]

open_stage 2_scan

set block [ord::get_db_block]
set db [ord::get_db]
set scan_master [$db findMaster $scan_flop]
set enable_net [[$block findBTerm $scan_enable_port] getNet]
set inverter_master [$db findMaster sg13g2_inv_1]

# reset pins without a driver are tied inactive
proc tie_high_net {} {
  set block [ord::get_db_block]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] \
    [$block makeNewInstName scan_tie]]
  set net [odb::dbNet_create $block [$block makeNewNetName scan_tie]]
  [$tie findITerm L_HI] connect $net
  return $net
}

set swapped 0
set kept 0
foreach inst [flop_insts] {
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  set master [$inst getMaster]
  if {[$master findMTerm SCE] != "NULL"} {
    [$inst findITerm SCE] connect $enable_net
    incr kept
    continue
  }

  set nets {}
  foreach pin {D CLK RESET_B Q Q_N} {
    set iterm [$inst findITerm $pin]
    if {$iterm != "NULL" && [$iterm getNet] != "NULL"} {
      dict set nets $pin [$iterm getNet]
    }
  }
  set name [$inst getName]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK RESET_B Q} {
    if {[dict exists $nets $pin]} {
      [$scan findITerm $pin] connect [dict get $nets $pin]
    }
  }
  if {![dict exists $nets RESET_B]} {
    [$scan findITerm RESET_B] connect [tie_high_net]
  }
  [$scan findITerm SCE] connect $enable_net

  # an inverted output is rebuilt from Q
  if {[dict exists $nets Q_N]} {
    if {![dict exists $nets Q]} {
      set q_net [odb::dbNet_create $block [$block makeNewNetName ${name}_q]]
      [$scan findITerm Q] connect $q_net
      dict set nets Q $q_net
    }
    set inverter [odb::dbInst_create $block $inverter_master [$block makeNewInstName ${name}_qn]]
    [$inverter findITerm A] connect [dict get $nets Q]
    [$inverter findITerm Y] connect [dict get $nets Q_N]
  }
  incr swapped
}
puts "scan swap: $swapped flops swapped to $scan_flop, $kept already scan flops"

save_stage 2_scan
