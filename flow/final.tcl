# Brume-CFG final database and netlist

source flow/setup.tcl

set ::clock_tree_built 1
load_stage eco_trim
set block [ord::get_db_block]
file mkdir $build/reports

# Report antennas
check_antennas -report_file $build/reports/final_antennas.txt

# Write views
# The DEF and the netlist are written before any extraction, which drops the router's patches.
write_def $build/final.def
write_verilog -remove_cells [concat $fill_cells $antenna_cell] $build/final.v
save_stage final
