# Brume-CFG ECO route

source flow/setup.tcl

set ::clock_tree_built 1
load_stage eco
file mkdir $build/reports
set summary [open $build/reports/eco_route.txt w]

# Report to the summary and the log
proc note {channel text} {
  puts $channel $text
  puts "flow: $text"
}

# Route the ECO's leftovers in a session of their own
# The ECO's passes after its antenna repair can stall. On commit 8e00316 they ended at 170 violations, and in a trial
# a further call in the same session ended at 170 again, while a fresh session on the saved database went from 27
# violations to 0 in six passes.
detailed_route -output_drc $build/reports/eco_route_drc.rpt -save_guide_updates -verbose 1 -droute_end_iter 30
note $summary "detailed route left [detailed_route_num_drvs] violations"
note $summary "[check_antennas] nets break the antenna rules"

# Check supplies and save
global_connect
check_supply_pins
save_stage eco_route
close $summary
