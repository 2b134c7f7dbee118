# Brume-CFG detailed route, resumed after its first pass
# Runs the part of route_detail.tcl that follows its first write_db, from the database written there
# (route_first.odb): antenna repair, the bounded second route, the supply check and the save. The make target
# flow-route-resume runs it only while the route's input record is unchanged and older than that database.

source flow/setup.tcl

set ::clock_tree_built 1
load_stage route_first

# Drop the pin-field padding, as route_detail.tcl does after loading the global route
set_placement_padding -instances [get_cells field_buffer*] -left 0 -right 0
file mkdir $build/reports
puts "flow: resumed from $build/route_first.odb"

# Repair antennas left by the route (the same steps as route_detail.tcl)
set antenna_nets [check_antennas]
puts "flow: $antenna_nets nets break the antenna rules after routing"
if {[string is integer -strict $antenna_nets] && $antenna_nets > 0} {
  remove_fillers
  repair_antennas -ratio_margin 30 -allow_congestion
  filler_placement $fill_cells
  check_placement -verbose
  detailed_route -output_drc $build/reports/route_drc_antenna.rpt -save_guide_updates -verbose 1 \
    -droute_end_iter 1
  puts "flow: detailed route left [detailed_route_num_drvs] violations after antenna repair"
  puts "flow: [check_antennas] nets break the antenna rules after repair"
}

# Check supplies and save
global_connect
check_supply_pins
save_stage route
