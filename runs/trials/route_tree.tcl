# Fresh global route of a tree stage

source flow/setup.tcl
set ::clock_tree_built 1

# Load the tree stage
read_db $::env(MEASURE_IN)
read_timing slow
read_constraints func
set_parasitics_and_layers
set block [ord::get_db_block]
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Take the spacing rules off the clock nets
# The trials compare trees on one footing, and the flow's global route stage takes the rules off too.
set ruled 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ruled
  }
}
puts "route_tree: took the rule off $ruled nets"

# Route without pin access
set start [clock seconds]
global_route -allow_congestion -congestion_iterations $route_rounds -verbose
puts "route_tree: global route took [expr {[clock seconds] - $start}] s"
write_db $::env(MEASURE_OUT)
puts "route_tree: wrote $::env(MEASURE_OUT)"
