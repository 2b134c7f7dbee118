# Clock tree reports

source flow/setup.tcl
source flow/clock.tcl

set ::clock_tree_built 1
load_stage cts {slow fast}
set block [ord::get_db_block]
file mkdir $build/reports
set summary [open $build/reports/cts_timing.txt w]

# Report to the summary and the log
proc note {channel text} {
  puts $channel $text
  puts "flow: $text"
}

estimate_parasitics -placement
set srams [get_cells -filter "ref_name =~ RM_IHPSG13_*"]

# Report slack by corner
# The SDC holds the test pins, so these are the operating paths. Slack is read ahead of the clock arrivals, and
# no setup search lists every failing endpoint, since runs with either crashed the timer.
set sram_inputs [get_pins -of_objects $srams -filter "direction == input"]
set sram_outputs [get_pins -of_objects $srams -filter "direction == output"]
foreach corner {slow fast} {
  foreach side {max min} {
    set worst [find_timing_paths -scenes $corner -path_delay $side -group_path_count 1]
    set wns [tcl::mathfunc::min {*}[lmap path $worst {$path slack}]]
    set tns [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]
    note $summary [format "%s: %s WNS %.3f ns, TNS %.3f ns" $corner [expr {$side eq "max" ? "setup" : "hold"}] \
      [expr {$wns * 1e9}] [expr {$tns * 1e9}]]
  }
  set hold_ends [find_timing_paths -scenes $corner -path_delay min -slack_max 0 -group_path_count 100000 \
    -endpoint_path_count 1]
  foreach path $hold_ends {
    puts $summary [format "%s: hold %.3f ns from %s to %s" $corner [expr {[$path slack] * 1e9}] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  set sram_hold [find_timing_paths -scenes $corner -path_delay min -to $sram_inputs -group_path_count 100000 \
    -endpoint_path_count 1]
  set failing 0
  foreach path $sram_hold {
    if {[$path slack] < 0} {
      incr failing
    }
  }
  note $summary [format "%s: SRAM input hold worst %.3f ns, %d of %d inputs failing" $corner \
    [expr {[tcl::mathfunc::min {*}[lmap path $sram_hold {$path slack}]] * 1e9}] $failing [llength $sram_hold]]
  set sram_reads [find_timing_paths -scenes $corner -path_delay max -from $sram_outputs -group_path_count 1]
  note $summary [format "%s: SRAM read setup worst %.3f ns" $corner \
    [expr {[tcl::mathfunc::min {*}[lmap path $sram_reads {$path slack}]] * 1e9}]]
}

# Report insertion delay, skew and the SRAM clock advance
foreach corner {slow fast} {
  lassign [register_arrivals core_clk $corner] mean least greatest count
  note $summary [format "%s: core_clk insertion delay mean %.3f ns, least %.3f ns, greatest %.3f ns, skew %.3f ns over %d registers" \
    $corner [expr {$mean * 1e9}] [expr {$least * 1e9}] [expr {$greatest * 1e9}] [expr {($greatest - $least) * 1e9}] $count]
  set advances {}
  foreach sram $srams {
    set advance [expr {$mean - [clock_arrival [get_pins [get_full_name $sram]/A_CLK] $corner core_clk]}]
    lappend advances $advance
    puts $summary [format "%s: SRAM clock advance %.3f ns at %s" $corner [expr {$advance * 1e9}] [get_full_name $sram]]
  }
  note $summary [format "%s: SRAM clock advance least %.3f ns, greatest %.3f ns" $corner \
    [expr {[tcl::mathfunc::min {*}$advances] * 1e9}] [expr {[tcl::mathfunc::max {*}$advances] * 1e9}]]
  foreach clock {cfg_clk hclk} {
    lassign [register_arrivals $clock $corner] mean least greatest count
    note $summary [format "%s: %s insertion delay mean %.3f ns, skew %.3f ns over %d registers" \
      $corner $clock [expr {$mean * 1e9}] [expr {($greatest - $least) * 1e9}] $count]
  }
}

# Write each core_clk register's slow arrival for the picture
set dbu [$block getDefUnits]
set arrivals [open $build/reports/cts_arrivals.csv w]
puts $arrivals "kind,x_um,y_um,arrival_ns"
foreach pin [get_pins -of_objects [all_registers -cells -edge_triggered] -filter "name == CLK"] {
  set time [clock_arrival $pin slow core_clk]
  if {$time eq ""} continue
  lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
  puts $arrivals [format "register,%.1f,%.1f,%.4f" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {$time * 1e9}]]
}
foreach sram $srams {
  set box [[sta::sta_to_db_inst $sram] getBBox]
  puts $arrivals [format "sram,%.1f,%.1f,%.4f" [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {[clock_arrival [get_pins [get_full_name $sram]/A_CLK] slow core_clk] * 1e9}]]
  puts $arrivals [format "sram_top,%.1f,%.1f,0" [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
close $arrivals

# Count hold buffers
set hold_cells 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold_cells
  }
}
note $summary "hold repair cells: $hold_cells"

# Write paths and electrical faults
file delete $build/reports/cts_paths.txt
foreach corner {slow fast} {
  foreach side {max min} {
    report_checks -scenes $corner -path_delay $side -group_path_count 3 -format full_clock_expanded \
      >> $build/reports/cts_paths.txt
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/cts_electrical.txt
note $summary [format "violations: slew %d, capacitance %d, fanout %d" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
close $summary
puts "flow: wrote $build/reports/cts_timing.txt"
