# Brume-CFG placement

source flow/setup.tcl

load_stage pdn

# Free the test pins
# Repair leaves alone every net that case analysis holds, so with the pins held the scan enables, with thousands
# of loads, would stay unbuffered and shift paths would get no repair.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]

# Leave room at the bank's north-west corner
# Clock and repair buffers that the later stages add over the bank are legalized to its nearest free sites, and on
# commit 06e26fb they took the square of 100 um at the bank's north-west corner from 66% of its area at placement to
# 83% (25 sg13g2_buf_16 of the trees, 31 sg13g2_buf_8 of repair), where the router left 410 of its 602 violations
# after the ECO. A partial blockage holds the global placer to 45% there, so that those buffers find room. The
# legalizer takes any blockage as a full one (with it kept, a trial of this stage left the square empty), so the
# blockage is taken out again before legalization.
set bank_x0 ""
set bank_y1 ""
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match {staging.slot*.low.memory} [$inst getName]] &&
      ![string match {staging.slot*.high.memory} [$inst getName]]} continue
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDefUnits]
  set x [expr {[$box xMin] / double($dbu)}]
  set y [expr {[$box yMax] / double($dbu)}]
  if {$bank_x0 eq "" || $x < $bank_x0} { set bank_x0 $x }
  if {$bank_y1 eq "" || $y > $bank_y1} { set bank_y1 $y }
}
if {$bank_x0 eq ""} {
  utl::error FLW 90 "no staging bank SRAM found"
}
set corner_box [list [expr {$bank_x0 - 90}] [expr {$bank_y1 - 40}] [expr {$bank_x0 + 40}] [expr {$bank_y1 + 80}]]
create_blockage -region $corner_box -max_density 45
set corner_blockage [lindex [[ord::get_db_block] getBlockages] end]
puts "flow: partial blockage at 45% over the bank's north-west corner, $corner_box um"

# Hold the placer to a lower density in the bank's channels
# The placer filled the channels between SRAM rows with logic that only passes through, so that a connection from
# the engines to the packer or the frame writer ran through a channel and out of its mouth, and the nets crossing
# rows detoured through the bank's gaps once routed. A partial blockage over each channel lets the staging logic
# stay beside its SRAMs' pins and pushes the rest out. Like the corner blockage, it is taken out before
# legalization.
set rows {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match {staging.slot*.low.memory} [$inst getName]] &&
      ![string match {staging.slot*.high.memory} [$inst getName]]} continue
  set box [$inst getBBox]
  lappend rows [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set rows [lsort -real -index 1 $rows]
set bank_x1 [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 2}]]
set channel_blockages {}
for {set i 1} {$i < [llength $rows]} {incr i} {
  set below [lindex $rows [expr {$i - 1}] 3]
  set above [lindex $rows $i 1]
  if {$above - $below < 20} continue
  create_blockage -region [list $bank_x0 $below $bank_x1 $above] -max_density $channel_density
  lappend channel_blockages [lindex [[ord::get_db_block] getBlockages] end]
  puts "flow: partial blockage at $channel_density% over the channel from y $below to $above um"
}

# Hold the placer to a lower density between the frame-address rows
# The two rows of frame-address SRAMs face each other with their pin fields across a gap of 40 um. On the layout of
# commit 0eb5252 the gap's sites were 98% taken after the ECOs, and the two wire buffers that drive A_DIN[12] and
# A_DIN[13] of slots 1 and 3 sat 420 um west of their pins with 1,097 and 1,141 um of route, over the slew limit,
# with no room left to size them. The gap gets the channels' density, so that the pin-field buffers placed below
# and later sizing find sites there.
set address_boxes {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match {staging.slot*.frame_address.memory} [$inst getName]]} continue
  set box [$inst getBBox]
  lappend address_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
if {[llength $address_boxes] != 4} {
  utl::error FLW 91 "found [llength $address_boxes] frame-address SRAMs, not 4"
}
set address_x0 [tcl::mathfunc::min {*}[lmap box $address_boxes {lindex $box 0}]]
set address_x1 [tcl::mathfunc::max {*}[lmap box $address_boxes {lindex $box 2}]]
set address_gap_y0 [tcl::mathfunc::min {*}[lmap box $address_boxes {lindex $box 3}]]
set address_gap_y1 [tcl::mathfunc::max {*}[lmap box $address_boxes {lindex $box 1}]]
if {$address_gap_y1 - $address_gap_y0 < 20} {
  utl::error FLW 92 "the frame-address rows are $address_gap_y0 to $address_gap_y1 um apart, not a gap"
}
create_blockage -region [list $address_x0 $address_gap_y0 $address_x1 $address_gap_y1] -max_density $channel_density
lappend channel_blockages [lindex [[ord::get_db_block] getBlockages] end]
puts "flow: partial blockage at $channel_density% over the frame-address gap from y $address_gap_y0 to $address_gap_y1 um"

# Hold the placer to a lower density in the east column
# The final revision's frame writer, with its output registers and their checks, filled the column between the
# bank and the east edge to 78.7% of its rows once placed, over the bound of 78%. Its make passes
# FLOW_EAST_DENSITY, and a partial blockage at that density over the column then moves part of the frame writer
# into the mouths of the bank's channels. The base, at 73.4% there, is placed without it.
if {[info exists ::env(FLOW_EAST_DENSITY)] && $::env(FLOW_EAST_DENSITY) ne ""} {
  set core [[ord::get_db_block] getCoreArea]
  set east_box [list $bank_x1 [expr {[$core yMin] / double($dbu)}] [expr {[$core xMax] / double($dbu)}] \
    [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 3}]]]
  create_blockage -region $east_box -max_density $::env(FLOW_EAST_DENSITY)
  lappend channel_blockages [lindex [[ord::get_db_block] getBlockages] end]
  puts "flow: partial blockage at $::env(FLOW_EAST_DENSITY)% over the east column, $east_box um"
}

# Place globally
puts "flow: global placement at density $place_density"
global_placement -timing_driven -density $place_density
odb::dbBlockage_destroy $corner_blockage
foreach blockage $channel_blockages {
  odb::dbBlockage_destroy $blockage
}
set corner_area 0.0
set dbu [[ord::get_db_block] getDefUnits]
lassign $corner_box corner_x0 corner_y0 corner_x1 corner_y1
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {$x < $corner_x0 || $x > $corner_x1 || $y < $corner_y0 || $y > $corner_y1} continue
  set corner_area [expr {$corner_area + [$box getDX] * double([$box getDY]) / $dbu / $dbu}]
}
puts [format "flow: global placement put %.1f%% of the bank's north-west corner under cells" \
  [expr {100 * $corner_area / (($corner_x1 - $corner_x0) * ($corner_y1 - $corner_y0))}]]

# Drive each SRAM pin field from a buffer of its own
# A net that runs from a far driver to SRAM pins is routed along a channel or around a row, among the pin fields'
# own wires, and comes out several times its estimated length: on commit 0eb5252 the nets at A_DIN[12] and
# A_DIN[13] of the frame-address SRAMs, and the net of staging.plaintext_q[82] across the slot 3 high row, missed
# slew or capacitance at sign-off, where no later stage could buffer or size them. So the SRAM pins of each net are
# grouped by pin field (pins within field_reach um of the group's first pin), and each group farther than
# field_reach from its driver gets a buffer just outside the macro edge at the group's centre. The far wire then
# ends at one buffer input, which the later repairs can see, buffer and size, and the short net into the pins stays
# beside them.
buffer_pin_fields $field_reach
pad_pin_fields

# Stitch scan chains by location
source flow/stitch.tcl
check_constraints

# Buffer the ports
# Sign-off wants a buffer at each port that switches. The ports are buffered after stitching, so that the scan
# inputs get theirs too, and the legalizer then puts each buffer on the free sites nearest its port.
set cells_before [llength [[ord::get_db_block] getInsts]]
buffer_ports -inputs -outputs
puts "flow: buffered the ports with [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}] cells"

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Legalize and check
detailed_placement
check_placement -verbose
check_macros

# Check supplies and save
global_connect
check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net
}
save_stage place
