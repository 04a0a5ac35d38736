# Power grid: rails, straps, macro grids and supply pins

source [file join [file dirname [info script]] common.tcl]

open_stage 3_pdn

# supply connections
dict for {net patterns} $supply_pins {
  set kind [expr {$net eq $power_net ? "-power" : "-ground"}]
  foreach pattern $patterns {
    add_global_connection -net $net -pin_pattern $pattern $kind
  }
}
global_connect

# core grid
set_voltage_domain -name CORE -power $power_net -ground $ground_net
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layers
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
foreach {layer width pitch offset} $grid_straps {
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset
}
foreach layers $grid_connects {
  add_pdn_connect -grid core -layers $layers
}

# macro grids
foreach {name cells halo straps connects} $macro_grids {
  define_pdn_grid -name $name -macro -cells $cells -halo $halo -grid_over_boundary
  foreach {layer width pitch offset} $straps {
    add_pdn_stripe -grid $name -layer $layer -width $width -pitch $pitch -offset $offset
  }
  foreach layers $connects {
    add_pdn_connect -grid $name -layers $layers
  }
}

pdngen

# every supply pin on its net
set block [ord::get_db_block]
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL"} {
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr open
    }
  }
}
if {$open > 0} {
  error "$open supply pins are not connected"
}
foreach net [list $power_net $ground_net] {
  check_power_grid -net $net -floorplanning
}

save_stage 3_pdn
