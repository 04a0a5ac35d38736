# Synthesis of one level, run as gatesyn tools/synth.tcl with the SYNTH_* settings of the Makefile

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default ne ""} { return $default }
    error "synth.tcl: $name is not set"
}

set top [setting SYNTH_TOP]
set out_dir [setting SYNTH_DIR]
set stage_dir [file join $out_dir stages]
file mkdir $out_dir
file delete -force $stage_dir

set_thread_count [setting THREADS 4]

# Libraries
# The stdcells come first because the first library sets the units.
read_liberty [setting SYNTH_STDCELL_LIB]
foreach lib [setting SYNTH_MACRO_LIBS " "] { read_liberty $lib }
read_lef -tech [setting SYNTH_TECH_LEF]
read_lef [setting SYNTH_STDCELL_LEF]
foreach lef [setting SYNTH_MACRO_LEFS " "] { read_lef $lef }

# Cells we never want from synthesis
# Scan flops and delay cells are left to layout, which swaps in scan and pads hold.
# The plain latch-based gate is barred so that every gate is the instantiated sg13g2_slgcp_1.
set_dont_use -quiet {
    sg13g2_IOPad* sg13g2_Corner* sg13g2_Filler*
    sg13g2_sdf* sg13g2_dlygate* sg13g2_lgcp_1
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sighold
    sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}

# Sources
set sources {}
foreach line [split [string trim [read [set handle [open [setting SYNTH_FILES]]]]] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} { lappend sources $line }
}
close $handle
set options [list -top $top]
foreach dir [setting SYNTH_INCLUDES " "] { lappend options -include $dir }
foreach box [setting SYNTH_BLACKBOXES " "] { lappend options -blackbox $box }
read_rtl {*}$options {*}$sources

# Register rules
# Registers keep their names and polarity, and constant or equal ones stay,
# so that the RTL check and the equivalence check pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

link_design $top

# Clock gates stay as written, also where a gate is always open.
# The query warns (SDC-002) that registers have no cell yet, which is no concern here.
set gates [get_cells -hierarchical -quiet -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $gates]} { set_dont_touch $gates }

read_sdc -read_dir [setting SIGNOFF_SDC_DIR /opt/signoff] [setting SYNTH_SDC]

synthesize -stages $stage_dir

write_netlist [file join $out_dir $top.v]

# Reports
set report [file join $out_dir $top.rpt]
set channel [open $report w]
puts $channel "top $top"
puts $channel "cells [llength [get_cells *]]"
puts $channel "flops [llength [all_registers -cells -edge_triggered]]"
puts $channel "latches [llength [all_registers -cells -level_sensitive]]"
puts $channel "macros [llength [get_cells -quiet -filter {is_macro == 1}]]"
puts $channel "clock_gates [llength [get_cells -quiet -filter {ref_name == sg13g2_slgcp_1}]]"
set area 0.0
foreach cell [get_cells *] {
    set cell_area [get_property $cell area]
    if {$cell_area ne ""} { set area [expr {$area + $cell_area}] }
}
puts $channel [format "area_um2 %.1f" $area]
puts $channel [format "worst_slack_ns %.3f" [worst_slack -max]]
close $channel
report_results
report_cell_usage
report_checks -path_delay max -digits 3
report_checks -path_delay max -group_path_count 20 -format end -digits 3
