# Brume-CFG final global route
# The global route stage repairs the design twice and saves it as grt_repaired.odb. In that session, full routes
# of the repaired design repeat one another and ended at 2 overflow with 30 and 40 rounds and at 3 with 60, in
# channel B's west mouth (commit 67a4936). This stage routes the saved database afresh, in a session of its own,
# with the resources below; its guides are the detailed router's, and its overflow gates detailed routing.

source flow/setup.tcl

set ::clock_tree_built 1
read_db $build/grt_repaired.odb
read_timing {slow fast}
read_constraints func
set_parasitics_and_layers
set block [ord::get_db_block]
file mkdir $build/reports
file delete -force $build/reports/grt_final_congestion.rpt
set summary [open $build/reports/grt_final.txt w]

# Report to the summary and the log
proc note {channel text} {
  puts $channel $text
  puts "flow: $text"
}

# Reserve routing resources
# Metal1 holds the cells' pins and is reserved at half its tracks elsewhere in the flow. With the clock trunks on
# Metal3 to Metal5, the overflow of this route lay all in the horizontal gcells at the address channel's mouths, and
# Metal1 is the one horizontal layer with tracks held back. From the repaired database of commit f9565e5, Metal1 at
# 0.5, 0.3, 0.2 and 0.1 ended at 82, 27, 16 and 9 overflow with 30 rounds (27 at 0.3 with 60), and at 0.0 at none,
# so this route reserves no Metal1 track. The detailed router still finds the pins through its own access points.
set final_adjustments [dict replace $route_adjustments Metal1 0.0]
set final_rounds 30
foreach {layer adjustment} $final_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
note $summary "final route: adjustments $final_adjustments, $final_rounds rounds"

# Take the spacing rules off the clock nets, as in the global route stage
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# Route
pin_access
utl::teeStringBegin
global_route -allow_congestion -congestion_iterations $final_rounds -verbose \
  -congestion_report_file $build/reports/grt_final_congestion.rpt
set route_log [utl::teeStringEnd]
set rows 0
set overflow ""
foreach line [split $route_log "\n"] {
  if {[regexp {^(Metal\d|Total)\s+\d+\s+\d+} $line]} {
    puts $summary "route: $line"
    incr rows
  }
  regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> overflow
}
if {!$rows || $overflow eq ""} {
  utl::error FLW 80 "final global route printed no usage table"
}
note $summary "final global route overflow: $overflow"
set overflow_file [open $build/reports/grt_overflow_final.txt w]
puts $overflow_file $overflow
close $overflow_file
check_antennas -report_file $build/reports/grt_final_antennas.txt

# Report slack with route parasitics
estimate_parasitics -global_routing
set sram_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "direction == input"]
foreach corner {slow fast} {
  foreach side {max min} {
    set worst [find_timing_paths -scenes $corner -path_delay $side -group_path_count 1]
    set wns [tcl::mathfunc::min {*}[lmap path $worst {$path slack}]]
    set tns [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]
    note $summary [format "final global route, %s: %s WNS %.3f ns, TNS %.3f ns" $corner \
      [expr {$side eq "max" ? "setup" : "hold"}] [expr {$wns * 1e9}] [expr {$tns * 1e9}]]
  }
  set sram_hold [find_timing_paths -scenes $corner -path_delay min -to $sram_inputs -group_path_count 1]
  note $summary [format "final global route, %s: SRAM input hold worst %.3f ns" $corner \
    [expr {[tcl::mathfunc::min {*}[lmap path $sram_hold {$path slack}]] * 1e9}]]
}
file delete $build/reports/grt_final_paths.txt
foreach corner {slow fast} {
  report_checks -scenes $corner -path_delay max -group_path_count 10 >> $build/reports/grt_final_paths.txt
  report_checks -scenes $corner -path_delay min -group_path_count 10 >> $build/reports/grt_final_paths.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/grt_final_electrical.txt
note $summary [format "violations: slew %d, capacitance %d, fanout %d" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
close $summary

# Save
write_guides $build/grt_final.guide
save_stage grt_final
