# Brume-CFG floorplan

source flow/setup.tcl

# Read netlist
read_physical
read_timing slow
read_verilog $::env(SYNTH_NETLIST)
link_design $design_top
read_constraints func
check_constraints
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Size die and core
# The core snaps to whole sites and rows, so its edges are read back from the database.
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_inset_x $core_inset_y [expr {$die_width - $core_inset_x}] [expr {$die_height - $core_inset_y}]]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
puts "flow: die $die_width x $die_height um, core $core_x0 $core_y0 $core_x1 $core_y1"

# Make tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2
set_parasitics_and_layers

# Remove synthesis buffers
# The mapper buffers every fanout at once, and placement repair buffers far better once cells have places.
set cells_before [llength [$block getInsts]]
remove_buffers
puts "flow: removed [expr {$cells_before - [llength [$block getInsts]]}] synthesis buffers"

# Give each tie cell one load
repair_tie_fanout sg13g2_tiehi/L_HI
repair_tie_fanout sg13g2_tielo/L_LO

# Find macros by master
proc macro_instances {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return $found
}

# Read macro size
proc macro_size {master} {
  set cell [[ord::get_db] findMaster $master]
  set dbu [[ord::get_db_block] getDefUnits]
  return [list [expr {double([$cell getWidth]) / $dbu}] [expr {double([$cell getHeight]) / $dbu}]]
}

# Snap down to the manufacturing grid
proc on_grid {value} {
  set grid [expr {[[ord::get_db_tech] getManufacturingGrid] / double([[ord::get_db_block] getDefUnits])}]
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Place a macro's bounding box at a lower-left corner and fix it
proc place_at {inst x y orientation} {
  set dbu [[ord::get_db_block] getDefUnits]
  $inst setOrient $orientation
  $inst setLocation [expr {round([on_grid $x] * $dbu)}] [expr {round([on_grid $y] * $dbu)}]
  $inst setPlacementStatus FIRM
}

# Place staging bank
# Channel A, between rows 1 and 2, holds the low halves of all four slots and channel B, between rows 3 and 4, the
# high halves, so that each half's write data and read captures stay in one channel. Over an SRAM only Metal5 is
# free, and it runs across, so a net between the channels would have to go round the bank. Odd rows are mirrored
# so that their pins face up into the channel. The two slots of a read pair (0 and 1, 2 and 3) share a column and
# face each other, so that each bit's capture mux stands between two pins at the same x.
lassign [macro_size $staging_macro] bank_width bank_height
set bank_east [expr {$core_x1 - $bank_east_column}]
set bank_columns [list [expr {$bank_east - 2 * $bank_width - $bank_column_gap}] [expr {$bank_east - $bank_width}]]
set row_y [list $core_y0]
lappend row_y [expr {[lindex $row_y 0] + $bank_height + $bank_channel_a}]
lappend row_y [expr {[lindex $row_y 1] + $bank_height + $bank_back_gap}]
lappend row_y [expr {[lindex $row_y 2] + $bank_height + $bank_channel_b}]
set row_orientation {MX R0 MX R0}
set staging_placed 0
foreach inst [macro_instances $staging_macro] {
  if {![regexp {slot\\?\[(\d)\\?\]\.(low|high)\.} [$inst getName] -> slot half]} {
    utl::error FLW 10 "staging SRAM [$inst getName] has no slot and half in its name"
  }
  set row [expr {($half eq "high" ? 2 : 0) + $slot % 2}]
  place_at $inst [lindex $bank_columns [expr {$slot / 2}]] [lindex $row_y $row] [lindex $row_orientation $row]
  incr staging_placed
}
set bank_top [expr {[lindex $row_y 3] + $bank_height}]
puts "flow: placed $staging_placed staging SRAMs, bank top at $bank_top um"

# Place frame-address block
# Slots 0 and 1 form the lower row, mirrored, and slots 2 and 3 the upper row, so that all pins face the channel.
lassign [macro_size $address_macro] address_width address_height
set address_x0 [expr {$core_x1 - 2 * $address_width - $address_column_gap}]
set address_y0 [expr {$core_y1 - 2 * $address_height - $address_channel}]
set address_placed 0
foreach inst [macro_instances $address_macro] {
  if {![regexp {slot\\?\[(\d)\\?\]\.} [$inst getName] -> slot]} {
    utl::error FLW 11 "address SRAM [$inst getName] has no slot in its name"
  }
  set x [expr {$address_x0 + ($slot % 2) * ($address_width + $address_column_gap)}]
  if {$slot < 2} {
    place_at $inst $x $address_y0 MX
  } else {
    place_at $inst $x [expr {$address_y0 + $address_height + $address_channel}] R0
  }
  incr address_placed
}
puts "flow: placed $address_placed frame-address SRAMs at $address_x0 $address_y0 um"
if {$staging_placed != 8 || $address_placed != 4} {
  utl::error FLW 12 "expected 8 staging and 4 frame-address SRAMs"
}

# Cut rows around macros
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Remove rows that cannot reach a strap of each net
# The TopMetal1 straps alternate between VDD and VSS every half pitch, so only a row at least that long plus one
# strap width is sure to cross one of each. pdngen stops on a shorter row (PDN-0179), which closes both column
# gaps to cells.
set row_length_min [expr {$strap_tm1_pitch / 2 + $strap_tm1_width}]
set short_rows 0
foreach row [$block getRows] {
  if {[[$row getBBox] dx] < $row_length_min * $dbu} {
    odb::dbRow_destroy $row
    incr short_rows
  }
}
puts "flow: removed $short_rows rows shorter than $row_length_min um"

# Close keep-out
# The top level places the fuse bank here, so it is closed to cells, to every routing layer and to straps.
set keepout [list 0 0 $keepout_width $keepout_height]
create_blockage -region $keepout
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  odb::dbObstruction_create $block $layer 0 0 \
    [expr {round($keepout_width * $dbu)}] [expr {round($keepout_height * $dbu)}]
}
puts "flow: keep-out 0 0 $keepout_width $keepout_height closed to cells and routing"

# Place pins
# Pins are spread evenly over a stretch of one edge, in the order given, on the tracks of their layer.
proc place_edge_pins {edge from to names} {
  global die_width die_height pin_layer_horizontal pin_layer_vertical
  set count [llength $names]
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
  for {set i 0} {$i < $count} {incr i} {
    set along [expr {$from + $i * $step}]
    switch $edge {
      west  { set layer $pin_layer_horizontal; set location [list 0 [expr {round($along / 0.42) * 0.42}]] }
      east  { set layer $pin_layer_horizontal; set location [list $die_width [expr {round($along / 0.42) * 0.42}]] }
      north { set layer $pin_layer_vertical; set location [list [expr {round($along / 0.48) * 0.48}] $die_height] }
    }
    set size [expr {$layer eq $pin_layer_horizontal ? {1.0 0.2} : {0.2 1.0}}]
    place_pin -pin_name [lindex $names $i] -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary -placed_status
  }
  puts "flow: placed $count pins on the $edge edge from $from to $to um"
}

# List bus bits
proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Place fuse pins directly above the keep-out
set fuse_y [expr {$keepout_height + 10}]
place_edge_pins west $fuse_y [expr {$fuse_y + 20}] {fuse_sense fuse_shift fuse_data}

# Place configuration port
place_edge_pins west 560 1000 [concat [bus cfg_data 32] cfg_valid cfg_ready cfg_clk cfg_rst_n]

# Place frame write between the middles of the read channels
# fw_ready loads every output register of the frame writer, so the bus is kept short with fw_ready in its middle.
set frame_pins_y0 [expr {[lindex $row_y 0] + $bank_height + $bank_channel_a / 2}]
set frame_pins_y1 [expr {[lindex $row_y 2] + $bank_height + $bank_channel_b / 2}]
set frame_pins [concat [lrange [bus fw_data 128] 0 63] [lrange [bus fw_addr 32] 0 15] fw_valid fw_ready fw_last \
  [lrange [bus fw_addr 32] 16 31] [lrange [bus fw_data 128] 64 127]]
place_edge_pins east $frame_pins_y0 $frame_pins_y1 $frame_pins

# Place zeroize above the frame-write bus
place_edge_pins east [expr {$frame_pins_y1 + 20}] [expr {$frame_pins_y1 + 20}] zeroize_req

# Place test pins west of AHB
place_edge_pins north 40 320 [concat test_mode scan_en [bus scan_in 16] [bus scan_out 16]]

# Place AHB-Lite and its clock
place_edge_pins north 360 990 [concat hclk hresetn hsel hwrite hready [bus htrans 2] [bus hsize 3] \
  [bus haddr 12] [bus hwdata 32] hreadyout hresp [bus hrdata 32]]

# Place core clock and reset centrally
set centre [expr {$die_width / 2}]
place_edge_pins north [expr {$centre - 10}] [expr {$centre + 10}] {core_clk core_rst_n}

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
