# Brume-CFG detailed route

source flow/setup.tcl

set ::clock_tree_built 1
load_stage grt_final

# Drop the pin-field padding from here on
# Antenna repair puts its diodes beside the gates that it protects, inside the padding, and check_placement then
# stops on the padding: on the RTL of commit 50a69d5 the route stage ended with DPL-0011 at 40 pin-field buffers
# after a detailed route of 7,475 s. The sites that the padding kept free up to the global route are left to the
# router and to the ECOs' own room-making.
set_placement_padding -instances [get_cells field_buffer*] -left 0 -right 0
set block [ord::get_db_block]
file mkdir $build/reports

# Stop on global route overflow
# The router's guides are only worth following once global route fits.
set overflow_file [open $build/reports/grt_overflow_final.txt]
set overflow [string trim [read $overflow_file]]
close $overflow_file
if {![string is integer -strict $overflow] || $overflow > 0} {
  utl::error FLW 70 "global route has $overflow overflow; detailed route is not started"
}

# Fill empty sites
# Plain fill cells only, since the decap cells break Metal1 spacing (M1.b). They go in before routing, so that the
# router sees their rails.
filler_placement $fill_cells
check_placement -verbose

# Route
# -droute_end_iter names the last iteration, so the router runs iterations 0 to this bound. On commit 43711e8 the
# five took 127 minutes at fourteen threads and left 1,691 violations (67,582, 38,964, 35,882 and 4,516 before);
# the bound lets a routed, streamed design reach sign-off within one working session. Violations left count as
# misses.
set route_detail_iterations 4
detailed_route -output_drc $build/reports/route_drc.rpt -save_guide_updates -verbose 1 \
  -droute_end_iter $route_detail_iterations
set markers [detailed_route_num_drvs]
puts "flow: detailed route left $markers violations"
global_connect
write_db $build/route_first.odb
puts "flow: wrote $build/route_first.odb"

# Repair antennas left by the route
# Diodes go in beside the gates, and only the nets they touch are routed again. The fill cells come out first:
# with them in place, no diode found a site (DPL-0036 on all 288, commit 43711e8), and the stage ended without a
# database. The second route is bounded at two iterations (0 and 1) to bound its time.
set antenna_nets [check_antennas]
puts "flow: $antenna_nets nets break the antenna rules after routing"
if {[string is integer -strict $antenna_nets] && $antenna_nets > 0} {
  remove_fillers
  # With -allow_congestion the router's incremental pass keeps going where diodes crowd a channel; what is left
  # shows as violations of the second route.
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
