# Brume-CFG placement

source flow/setup.tcl

load_stage pdn

# Free the test pins
# Repair leaves alone every net that case analysis holds, so with the pins held the scan enables, with thousands
# of loads, would stay unbuffered and shift paths would get no repair.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]

# Place globally
puts "flow: global placement at density $place_density"
global_placement -timing_driven -density $place_density

# Stitch scan chains by location
source flow/stitch.tcl
check_constraints

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Legalize and check
detailed_placement
check_placement -verbose
check_macros

# Check supplies and save
global_connect
check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net
}
save_stage place
