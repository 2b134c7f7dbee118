# Clock arrival map

source flow/setup.tcl
source flow/clock.tcl

# Load the tree database at the slow corner
read_db $::env(SKEW_ODB)
read_timing slow
set ::clock_tree_built 1
read_constraints func
set_parasitics_and_layers
estimate_parasitics -placement
set scene [lindex [sta::scenes] 0]
set bin 200

# Collect each register's core_clk arrival by 200 um bin
set bins [dict create]
foreach pin [get_pins -of_objects [all_registers -cells -edge_triggered] -filter "name == CLK"] {
  set cell [get_cells -of_objects $pin]
  if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} continue
  set time [clock_arrival $pin $scene core_clk]
  if {$time eq ""} continue
  lassign [[sta::sta_to_db_inst $cell] getLocation] x y
  dict lappend bins "[expr {$x / ($bin * 1000)}] [expr {$y / ($bin * 1000)}]" $time
}

# Print the mean arrival of each bin in ns, north up
puts "skew map: mean core_clk arrival at slow in ns, $bin um bins, west to east"
for {set row 7} {$row >= 0} {incr row -1} {
  set line [format "%5d" [expr {$row * $bin}]]
  for {set column 0} {$column < 11} {incr column} {
    if {[dict exists $bins "$column $row"]} {
      set times [dict get $bins "$column $row"]
      append line [format " %5.2f" [expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e9}]]
    } else {
      append line "     -"
    }
  }
  puts $line
}
