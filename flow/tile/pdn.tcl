source [file join [file dirname [info script]] .. lib open.tcl]
read_db $out/2_1_floorplan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
# the macros' array supply runs at the core voltage
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# rails and the straps that are the tile's supply pins
define_pdn_grid -name core -voltage_domains Core -pins $PDN_STRAP_LAYER
add_pdn_stripe -grid core -layer Metal1 -width $PDN_RAIL_WIDTH -followpins
add_pdn_stripe -grid core -layer $PDN_STRAP_LAYER -width $PDN_STRAP_WIDTH -pitch $PDN_STRAP_PITCH \
    -offset $PDN_STRAP_OFFSET -spacing [expr {$PDN_STRAP_PITCH / 2 - $PDN_STRAP_WIDTH}]
add_pdn_connect -grid core -layers [list Metal1 $PDN_STRAP_LAYER]

# macro supply pins run upright on Metal4, so horizontal straps cross them
define_pdn_grid -name macros -macro -cells $MACROS -voltage_domains Core
add_pdn_stripe -grid macros -layer $PDN_MACRO_LAYER -width $PDN_MACRO_WIDTH -pitch $PDN_MACRO_PITCH \
    -offset $PDN_MACRO_OFFSET -spacing [expr {$PDN_MACRO_PITCH / 2 - $PDN_MACRO_WIDTH}]
add_pdn_connect -grid macros -layers [list Metal4 $PDN_MACRO_LAYER]
add_pdn_connect -grid macros -layers [list $PDN_MACRO_LAYER $PDN_STRAP_LAYER]

pdngen

# cells are not placed yet, so only the fixed shapes are checked here
file delete $reports/power_grid.txt
foreach net {VDD VSS} {
    tee -append -file $reports/power_grid.txt "check_power_grid -net $net -floorplanning"
}
save_stage 2_floorplan.odb
