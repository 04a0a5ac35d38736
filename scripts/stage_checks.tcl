# Checks of a laid-out stage (STAGE, 5_stitch by default): constraints, macros and supplies

source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "5_stitch"}]
read_libraries
read_db $build/$stage.odb

# Constraints
# A constraint that matches nothing shows as a warning while the file is read,
# which the log check catches. Here we count the unconstrained endpoints.
read_sdc $sdc_file
set_wire_values
estimate_parasitics -placement
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set unconstrained 0
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
foreach line [split $text "\n"] {
    if {[regexp {^\s+(\S+)\s*$} $line -> name]} { incr unconstrained }
}
# scripts/check_logs reads the CHECK lines.
puts "CHECK unconstrained endpoints $unconstrained"

# Macros
# The standard cells are not legalized before detailed placement, so only
# macros are checked here. A macro must lie inside the core, on the placement
# grid, in one of the upright orientations, placed as fixed, and apart from
# every other macro.
set block [ord::get_db_block]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set illegal 0
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        puts "illegal macro $name: status [$inst getPlacementStatus]"
        incr illegal
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "illegal macro $name: outside the core"
        incr illegal
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        puts "illegal macro $name: orientation [$inst getOrient]"
        incr illegal
    }
    if {([$box xMin] - [$core xMin]) % $site_width != 0 || ([$box yMin] - [$core yMin]) % $row_height != 0} {
        puts "illegal macro $name: off the placement grid"
        incr illegal
    }
    foreach other $macros {
        if {$other eq $inst || [$other getName] < $name} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            puts "illegal macro $name: overlaps [$other getName]"
            incr illegal
        }
    }
}
puts "CHECK macros [llength $macros]"
puts "CHECK illegal macro placement $illegal"

# Supplies
# The cells stand off the rows until detailed placement, so the grid is checked
# as at the floorplan and the cells' supply pins by their connections.
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            incr unconnected
        }
    }
}
puts "CHECK unconnected supply pins $unconnected"
foreach net [list $power_net $ground_net] {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        puts $message
        puts "CHECK supply grid $net failed"
    }
}
