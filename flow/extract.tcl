# Brume-CFG route extraction

source flow/setup.tcl

set ::clock_tree_built 1
load_stage route

# Extract the routed wires
# Extraction takes the router's patches out of the database, so this session writes the parasitics alone.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $build/route.spef
puts "flow: wrote $build/route.spef"
