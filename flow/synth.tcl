# Brume-CFG synthesis

yosys -import
source flow/design.tcl

set build $::env(FLOW_BUILD)/synth
set engines $::env(NUM_ENGINES)
set netlist $::env(SYNTH_NETLIST)
file mkdir $build
set cell_lib $kit_ref/sg13g2_stdcell/lib/[dict get $corner_cells slow].lib
set dont_use {}
foreach cell $dont_use_cells {
  lappend dont_use -dont_use $cell
}

# Read cells and SRAMs as black boxes
puts "synth: reading libraries"
read_liberty -lib $cell_lib
foreach macro $design_macros {
  read_liberty -lib $kit_ref/sg13g2_sram/lib/${macro}_[dict get $corner_macros slow].lib
}

# Read RTL
set sources [lsort [glob rtl/*.sv]]
puts "synth: reading [llength $sources] files with NUM_ENGINES=$engines"
# Parse on one thread: runs of the same RTL then give the same netlist.
read_slang --threads 1 --top $design_top -G NUM_ENGINES=$engines {*}$sources
hierarchy -check -top $design_top

# Elaborate and flatten
puts "synth: coarse synthesis"
synth -top $design_top -flatten -run :fine
synth -top $design_top -run fine:check -noabc

# Drop assertions, which have no cells
chformal -remove
delete t:\$print
opt -purge

# Name flops after their registers
splitnets
yosys rename -wire t:*DFF*

# Map flops
puts "synth: mapping"
dfflibmap -liberty $cell_lib {*}$dont_use
opt
setundef -zero

# Map logic
# The delay-oriented map of the area script gives faster logic on this kit than the stock script.
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell $abc_driver"
puts $constraints "set_load $abc_load_ff"
close $constraints
abc -script flow/abc_area.script -liberty $cell_lib {*}$dont_use -constr $build/abc.constr -D $abc_clock_ps
splitnets
opt_clean -purge

# Tie constants
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

# Check and report
tee -o $build/check_$engines.txt check
check -assert -mapped
tee -o $build/stat_$engines.txt stat -liberty $cell_lib

# Write netlist
write_verilog -noattr -noexpr -nohex -nodec $netlist
puts "synth: wrote $netlist"
