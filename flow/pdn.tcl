# Brume-CFG power grid

source flow/setup.tcl

load_stage scan

# Connect supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Define core grid
# The TopMetal1 straps are the block's supply pins, and nothing is drawn on TopMetal2. Metal5 straps over the
# rows, parallel to the rails, leave pdngen unable to repair its channels (PDN-0179), so they cross only the SRAMs.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_tm1_width -pitch $strap_tm1_pitch -offset $strap_tm1_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Define SRAM grid
# The SRAMs' supply pins run upright on Metal4, so Metal5 straps cross them at a pitch that puts a strap of each
# net over the periphery's short VDD! pins as well as over the array.
define_pdn_grid -name sram -macro -cells $design_macros -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $strap_m5_width -pitch $strap_m5_pitch -offset $strap_m5_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Build grid
pdngen

# Check supplies
# Cells are not placed yet, so the grid is checked alone here and with every cell after placement.
check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_stage pdn
