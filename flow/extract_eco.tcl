# Brume-CFG ECO route extraction

source flow/setup.tcl

set ::clock_tree_built 1
load_stage eco_route

# Extract the routed wires
# Extraction takes the router's patches out of the database, so this session writes the parasitics alone.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $build/eco_route.spef
puts "flow: wrote $build/eco_route.spef"
