# SUPPLY NETS
foreach {name type} [list $power_net POWER $ground_net GROUND] {
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
  }
  $net setSpecial
  $net setSigType $type
}
dict for {net patterns} $supply_pins {
  set kind [expr {$net eq $power_net ? "-power" : "-ground"}]
  foreach pattern $patterns {
    add_global_connection -net $net -pin_pattern $pattern $kind
  }
}
global_connect

# CORE GRID
# Metal1 rails join the TopMetal1 straps, which run across the whole block and are its supply pins.
set_voltage_domain -name CORE -power $power_net -ground $ground_net
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch -offset $strap_offset \
  -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $strap_layer]

# MACRO GRID
# The memories bring their supplies up on upright Metal4 pins; Metal5 straps cross them and reach
# the TopMetal1 straps above.
define_pdn_grid -name memories -macro -cells [join $macro_masters |] -voltage_domains CORE \
  -halo $macro_grid_halo -grid_over_boundary
add_pdn_stripe -grid memories -layer $macro_strap_layer -width $macro_strap_width -pitch $macro_strap_pitch \
  -offset $macro_strap_offset
add_pdn_connect -grid memories -layers [list Metal4 $macro_strap_layer]
add_pdn_connect -grid memories -layers [list $macro_strap_layer $strap_layer]

pdngen

# Cells are not placed yet, so only the grid and the macros count.
check_supplies -floorplanning
