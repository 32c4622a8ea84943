# Power grid

source flow/setup.tcl

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Metal1 rails join the TopMetal1 straps through via stacks. The TopMetal2 straps are the block's supply pins.
# A stack as wide as the 5 um strap has a pad on Metal2 to Metal5 at every rail, which left the global router
# only 3 to 5 vertical tracks in each gcell under a strap and ended global routing with overflow there (8 gcell
# edges, all under straps). Two columns of cuts carry far more than a rail's few microamperes at each crossing
# and leave most of those tracks free.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $rail_via_columns
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM grid
# Metal5 straps cross the macro's Metal4 supply pins. At this pitch and offset every VDD strap lands on VDD! or
# VDDARRAY! in both R0 and MX, whose halves differ in height.
define_pdn_grid -name sram -macro -cells $sram_cell -voltage_domains CORE -orient {R0 MX}
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
    -offset $sram_strap_offset -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $::env(OUTPUT_DB)
