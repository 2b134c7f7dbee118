# Brume-CFG ECO route

source flow/setup.tcl

set ::clock_tree_built 1
load_stage eco

# Drop the pin-field padding from here on
# Antenna repair puts its diodes beside the gates that it protects, inside the padding, and check_placement then
# stops on the padding: on the RTL of commit 50a69d5 the route stage ended with DPL-0011 at 40 pin-field buffers
# after a detailed route of 7,475 s. The sites that the padding kept free up to the global route are left to the
# router and to the ECOs' own room-making.
set_placement_padding -instances [get_cells field_buffer*] -left 0 -right 0
file mkdir $build/reports
set summary [open $build/reports/eco_route.txt w]

# Report to the summary and the log
proc note {channel text} {
  puts $channel $text
  puts "flow: $text"
}

# Repair the antennas that the ECO left
# The ECO's own repair is followed by its stalled passes, and on commit 8e00316 one SRAM address net, net32289 to
# slot[1].low's A_ADDR[3], still broke the rules at a ratio of 301 against 200. Diodes go in here, ahead of this
# stage's route, so that the route in the fresh session takes them in with the leftovers. On that database one
# diode cleared the net in a trial. The repair runs once, because it works on the detailed route (GRT-0121).
set antenna_nets [check_antennas]
note $summary "$antenna_nets nets break the antenna rules on the ECO's route"
if {![string is integer -strict $antenna_nets]} {
  utl::error FLW 111 "check_antennas returned $antenna_nets"
}
if {$antenna_nets > 0} {
  remove_fillers
  repair_antennas -ratio_margin 30 -allow_congestion
  filler_placement $fill_cells
  check_placement -verbose
}

# Route the ECO's leftovers in a session of their own
# The ECO's passes after its antenna repair can stall. On commit 8e00316 they ended at 170 violations, and in a trial
# a further call in the same session ended at 170 again, while a fresh session on the saved database went from 27
# violations to 0 in six passes.
detailed_route -output_drc $build/reports/eco_route_drc.rpt -save_guide_updates -verbose 1 -droute_end_iter 30
note $summary "detailed route left [detailed_route_num_drvs] violations"
set antenna_nets [check_antennas]
note $summary "$antenna_nets nets break the antenna rules"
if {![string is integer -strict $antenna_nets]} {
  utl::error FLW 112 "check_antennas returned $antenna_nets"
}

# Check supplies and save
global_connect
check_supply_pins
save_stage eco_route
close $summary
