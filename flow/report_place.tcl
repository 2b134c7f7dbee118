# Placement reports

source flow/setup.tcl

load_stage place
set block [ord::get_db_block]
set dbu [$block getDefUnits]
file mkdir $build/reports
set summary [open $build/reports/place.txt w]

# Report to the summary and the log
proc note {channel text} {
  puts $channel $text
  puts "flow: $text"
}

# Report area and utilization
# Utilization counts cell area over the core less the SRAMs and the keep-out.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set macro_area 0.0
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
set keepout_core [expr {($keepout_width - [$core xMin] / double($dbu)) * ($keepout_height - [$core yMin] / double($dbu))}]
set free_area [expr {$core_area - $macro_area - $keepout_core}]
note $summary [format "cells %d, cell area %.0f um2, free area %.0f um2, utilization %.1f%%" \
  $cell_count $cell_area $free_area [expr {100 * $cell_area / $free_area}]]

# Report timing at the slow corner
estimate_parasitics -placement
foreach clock {core_clk cfg_clk hclk} {
  set paths [find_timing_paths -path_group $clock -path_delay max -group_path_count 1]
  set slack [expr {[llength $paths] ? [[lindex $paths 0] slack] : "none"}]
  note $summary [format "setup slack %s: %.3f ns" $clock [expr {$slack * 1e9}]]
}
note $summary [format "setup tns: %.3f ns" [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
note $summary [format "hold slack with ideal clocks: %.3f ns" [expr {[sta::worst_slack_cmd min] * 1e9}]]

# Split SRAM paths from the rest
# The SRAM clock pins are to be taken about 0.8 ns early by the clock tree, so with ideal clocks the SRAM reads
# and the SRAM input hold read that much short and are reported apart. Each search frees the paths of the one
# before, so every slack is read at once.
proc worst_slack {paths} {
  if {![llength $paths]} {
    return none
  }
  return [format %.3f [expr {[tcl::mathfunc::min {*}[lmap path $paths {$path slack}]] * 1e9}]]
}
set srams [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
set flops {}
foreach cell [all_registers -cells] {
  if {![string match RM_IHPSG13_* [get_property $cell ref_name]]} {
    lappend flops $cell
  }
}
set sram_outputs [get_pins -of_objects $srams -filter "direction == output"]
set sram_inputs [get_pins -of_objects $srams -filter "direction == input"]
set other_ends [concat [all_outputs] [get_pins -of_objects $flops -filter "direction == input"]]
note $summary "setup slack core_clk, SRAM reads: [worst_slack [find_timing_paths -path_group core_clk \
  -path_delay max -from $sram_outputs]] ns"
set other_setup [find_timing_paths -path_group core_clk -path_delay max -from [concat [all_inputs] $flops] \
  -group_path_count 5]
note $summary "setup slack core_clk, other paths: [worst_slack $other_setup] ns"
foreach path $other_setup {
  puts $summary [format "path core_clk, not SRAM: %.3f ns from %s to %s" [expr {[$path slack] * 1e9}] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
note $summary "hold slack at SRAM inputs: [worst_slack [find_timing_paths -path_delay min -to $sram_inputs]] ns"
note $summary "hold slack elsewhere: [worst_slack [find_timing_paths -path_delay min -to $other_ends]] ns"
foreach clock {core_clk cfg_clk hclk} {
  foreach path [find_timing_paths -path_group $clock -path_delay max -group_path_count 5] {
    puts $summary [format "path %s: %.3f ns from %s to %s" $clock [expr {[$path slack] * 1e9}] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
file delete $build/reports/place_paths.txt
foreach clock {core_clk cfg_clk hclk} {
  report_checks -path_group $clock -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} >> $build/reports/place_paths.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/place_electrical.txt
note $summary [format "violations: slew %d, capacitance %d, fanout %d" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]

# Report density by region
set worst_final 0.0
foreach {name density} [region_densities] {
  set final [expr {$density * $final_area_growth}]
  set worst_final [expr {max($worst_final, $final)}]
  note $summary [format "density %s: %.1f%%, final revision estimate %.1f%%" $name [expr {100 * $density}] [expr {100 * $final}]]
}
note $summary [format "density limit %.0f%%, worst final estimate %.1f%%" [expr {100 * $region_density_limit}] [expr {100 * $worst_final}]]

# Estimate congestion
# Five rip-up rounds give the estimate in about a minute, where an overfull placement can route for half an hour.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
utl::teeStringBegin
global_route -allow_congestion -congestion_iterations 5 -verbose \
  -congestion_report_file $build/reports/place_congestion.rpt
set route_log [utl::teeStringEnd]
set rows 0
foreach line [split $route_log "\n"] {
  if {[regexp {^(Metal\d|Total)\s+\d+\s+\d+} $line]} {
    puts $summary "congestion: $line"
    incr rows
  }
}
if {!$rows} {
  utl::error FLW 40 "global route printed no usage table"
}

# Write the DEF for the picture
write_def $build/reports/place.def
close $summary
puts "flow: wrote $build/reports/place.txt"
