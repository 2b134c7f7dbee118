# Brume-CFG floorplan from the base layout

source flow/setup.tcl

# Read netlist
read_physical
read_timing slow
read_verilog $::env(SYNTH_NETLIST)
link_design $design_top
read_constraints func
check_constraints
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]

# Open the base layout beside the design
set base_odb $::env(FLOW_FLOORPLAN_START)
if {![file exists $base_odb]} {
  utl::error FLW 120 "no base layout $base_odb"
}
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $base_odb
set base_block [[$base_db getChip] getBlock]
puts "flow: floorplan taken from $base_odb"

# Size die and core as the base
set base_die [$base_block getDieArea]
set base_core [$base_block getCoreArea]
initialize_floorplan -site $site_name \
  -die_area [lmap value [list [$base_die xMin] [$base_die yMin] [$base_die xMax] [$base_die yMax]] {expr {double($value) / $dbu}}] \
  -core_area [lmap value [list [$base_core xMin] [$base_core yMin] [$base_core xMax] [$base_core yMax]] {expr {double($value) / $dbu}}]
foreach which {die core} {
  set ours [expr {$which eq "die" ? [$block getDieArea] : [$block getCoreArea]}]
  set theirs [expr {$which eq "die" ? $base_die : $base_core}]
  foreach edge {xMin yMin xMax yMax} {
    if {[$ours $edge] != [$theirs $edge]} {
      utl::error FLW 121 "$which $edge is [$ours $edge], the base has [$theirs $edge]"
    }
  }
}
puts "flow: die [expr {[$base_die dx] / double($dbu)}] x [expr {[$base_die dy] / double($dbu)}] um as the base"

# Make tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2
set_parasitics_and_layers

# Remove synthesis buffers
set cells_before [llength [$block getInsts]]
remove_buffers
puts "flow: removed [expr {$cells_before - [llength [$block getInsts]]}] synthesis buffers"

# Give each tie cell one load
repair_tie_fanout sg13g2_tiehi/L_HI
repair_tie_fanout sg13g2_tielo/L_LO

# Place macros where the base has them
set macros_placed 0
foreach base_inst [$base_block getInsts] {
  if {![[$base_inst getMaster] isBlock]} continue
  set inst [$block findInst [$base_inst getName]]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne [[$base_inst getMaster] getName]} {
    utl::error FLW 122 "base macro [$base_inst getName] has no match in the netlist"
  }
  $inst setOrient [$base_inst getOrient]
  $inst setLocation {*}[$base_inst getLocation]
  $inst setPlacementStatus [$base_inst getPlacementStatus]
  incr macros_placed
}
set macros_netlist 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macros_netlist
  }
}
if {$macros_placed != 12 || $macros_netlist != 12} {
  utl::error FLW 123 "placed $macros_placed base macros, the netlist has $macros_netlist, 12 expected"
}
puts "flow: placed $macros_placed macros as the base"

# Copy rows
# The base's rows are already cut around the macros and trimmed to the straps, so they are copied one for one.
set site [[lindex [$block getRows] 0] getSite]
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}
foreach base_row [$base_block getRows] {
  if {[[$base_row getSite] getName] ne [$site getName]} {
    utl::error FLW 126 "base row [$base_row getName] is on site [[$base_row getSite] getName]"
  }
  lassign [$base_row getOrigin] x y
  odb::dbRow_create $block [$base_row getName] $site $x $y [$base_row getOrient] [$base_row getDirection] \
    [$base_row getSiteCount] [$base_row getSpacing]
}
puts "flow: copied [llength [$base_block getRows]] rows"

# Close keep-out
set keepout [list 0 0 $keepout_width $keepout_height]
create_blockage -region $keepout
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  odb::dbObstruction_create $block $layer 0 0 \
    [expr {round($keepout_width * $dbu)}] [expr {round($keepout_height * $dbu)}]
}
puts "flow: keep-out 0 0 $keepout_width $keepout_height closed to cells and routing"

# Copy pins
# Supply pins are left to the power grid stage, as in the base.
set pins_copied 0
foreach base_bterm [$base_block getBTerms] {
  if {[$base_bterm getSigType] in {POWER GROUND}} continue
  set bterm [$block findBTerm [$base_bterm getName]]
  if {$bterm eq "NULL"} {
    utl::error FLW 124 "base port [$base_bterm getName] is not a port of the netlist"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  foreach base_bpin [$base_bterm getBPins] {
    set bpin [odb::dbBPin_create $bterm]
    foreach box [$base_bpin getBoxes] {
      set layer [$tech findLayer [[$box getTechLayer] getName]]
      odb::dbBox_create $bpin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    $bpin setPlacementStatus [$base_bpin getPlacementStatus]
  }
  incr pins_copied
}
if {$pins_copied != [llength [$block getBTerms]]} {
  utl::error FLW 125 "copied $pins_copied pins for [llength [$block getBTerms]] ports"
}
puts "flow: copied $pins_copied pins"

# Check and save
check_macros
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 13 "[llength $unplaced] ports have no pin, first [lindex $unplaced 0]"
}
save_stage floorplan
