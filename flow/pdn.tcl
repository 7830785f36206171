# Beetlehead-LSP power grid

source flow/common.tcl

read_db $build_dir/scan.odb

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid with the block pins on TopMetal2
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch -spacing $tm1_spacing \
    -offset $tm1_offset
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $tm2_width -pitch $tm2_pitch -spacing $tm2_spacing \
    -offset $tm2_offset
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# Cross each SRAM with Metal5 straps to its Metal4 supply pins
define_pdn_grid -macro -name sram_grid -cells $sram_masters -voltage_domains CORE -grid_over_boundary \
    -halo [list $sram_halo $sram_halo $sram_halo $sram_halo]
add_pdn_stripe -grid sram_grid -layer Metal5 -width $sram_m5_width -pitch $sram_m5_pitch \
    -spacing $sram_m5_spacing -offset $sram_m5_offset
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# Check the grid
check_supply_connections
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

write_db $build_dir/pdn.odb
