# Brume-CFG clock tree

source flow/setup.tcl
source flow/clock.tcl

load_stage place {slow fast}
set block [ord::get_db_block]
set dbu [$block getDefUnits]
file mkdir $build/reports
set summary [open $build/reports/cts.txt w]

# Report to the summary and the log
proc note {channel text} {
  puts $channel $text
  puts "flow: $text"
}

# Keep repair off the scan flops, clock gates and antenna cells
# Synthesis leaves the delay cells out, but hold repair may use them.
foreach cell $dont_use_cells {
  if {![string match sg13g2_dlygate* $cell]} {
    set_dont_use [get_lib_cells */$cell]
  }
}

# Take the SRAM clock pins off the tree
# The tree builder would put the SRAMs on its macro tree with the clock gates, at the gates' latency. They are
# hung on the register tree later, at the planned advance.
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm A_CLK]
  if {[[$pin getNet] getName] ne "core_clk"} {
    utl::error FLW 51 "[$inst getName]/A_CLK is not on core_clk"
  }
  disconnect_pin core_clk [$inst getName]/A_CLK
  lappend srams $inst
}
puts "flow: took [llength $srams] SRAM clock pins off core_clk"

# Find a pin's centre
proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

# Read the bank outline
# The SRAMs block Metal1 to Metal4, and only Metal5 (horizontal) runs over them, so a vertical clock wire can pass
# a row only in the column gap, west of the bank or in the east column.
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
lassign [macro_box {\.(low|high)\.memory}] bank_x0 bank_y0 bank_x1 bank_y1
lassign [macro_box {slot\\?\[0\\?\]\.low\.}] row1_x0 row1_y0 row1_x1 row1_y1
lassign [macro_box {slot\\?\[2\\?\]\.low\.}] gap_x1
lassign [macro_box {slot\\?\[1\\?\]\.low\.}] row2_x0 row2_y0 row2_x1 row2_y1
lassign [macro_box {slot\\?\[0\\?\]\.high\.}] row3_x0 row3_y0 row3_x1 row3_y1
lassign [macro_box {slot\\?\[1\\?\]\.high\.}] row4_x0 row4_y0 row4_x1 row4_y1
lassign [macro_box {\.frame_address\.}] address_x0 address_y0 address_x1 address_y1
lassign [macro_box {slot\\?\[0\\?\]\.frame_address\.}] - - address_gap_x0
set gap_x0 $row1_x1
set back_y [expr {($row2_y1 + $row3_y0) / 2}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Name the trunk segment of a point
# The channels are cut in four along x, the side columns along y, the band north of the bank in three west of
# the address block and two under it, and the address block's channel in two at its gap. A tree over that whole
# channel moved by 0.18 ns from the stage's route to a fresh one in a trial of this stage, where every other tap
# moved by 0.05 ns at most. Registers at a channel's east mouth join the channel: six free registers there, hung
# on the east column, came 0.17 ns later at fast against slow than the rest in a trial of this stage, where the
# other taps spread by 0.09 ns.
proc clock_segment {x y} {
  global core_x0 bank_x0 bank_y0 bank_x1 bank_y1 address_x0 address_y0 address_gap_x0 back_y
  global row1_y1 row2_y0 row3_y1 row4_y0
  if {$y >= $bank_y1} {
    if {$x < $address_x0} {
      return [list north [expr {min(2, int(3.0 * ($x - $core_x0) / ($address_x0 - $core_x0)))}]]
    }
    if {$y < $address_y0} {
      return [list address_band [expr {$x < $address_gap_x0 ? 0 : 1}]]
    }
    return [list address_channel [expr {$x < $address_gap_x0 ? 0 : 1}]]
  }
  if {$x < $bank_x0} {
    return [list west [expr {min(2, int(3.0 * ($bank_y1 - $y) / ($bank_y1 - $bank_y0)))}]]
  }
  if {$x >= $bank_x1} {
    if {$y >= $row1_y1 && $y < $row2_y0} {
      return {channel_a 3}
    }
    if {$y >= $row3_y1 && $y < $row4_y0} {
      return {channel_b 3}
    }
    return [list east [expr {min(3, int(4.0 * ($bank_y1 - $y) / ($bank_y1 - $bank_y0)))}]]
  }
  set part [expr {min(3, int(4.0 * ($x - $bank_x0) / ($bank_x1 - $bank_x0)))}]
  return [list [expr {$y < $back_y ? "channel_a" : "channel_b"}] $part]
}

# Check that a wire between two points can run as an L clear of the SRAMs
# Only the upright leg matters, since Metal5 crosses the SRAMs.
proc upright_clear {x y0 y1} {
  global macro_boxes
  set low [expr {min($y0, $y1)}]
  set high [expr {max($y0, $y1)}]
  foreach box $macro_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x > $bx0 && $x < $bx1 && $high > $by0 && $low < $by1} {
      return 0
    }
  }
  return 1
}
proc clear_path {x0 y0 x1 y1} {
  return [expr {[upright_clear $x1 $y0 $y1] || [upright_clear $x0 $y0 $y1]}]
}

# Place a cell
proc place_cell {name x y} {
  global block
  set inst [$block findInst $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

# Add a buffer that drives a new clock net
proc add_clock_buffer {name master net_name x y} {
  global block
  make_instance $name $master
  odb::dbNet_create $block $net_name
  [$block findNet $net_name] setSigType CLOCK
  connect_pin $net_name $name/X
  place_cell $name $x $y
}

# Connect a load to a trunk net along an L clear of the SRAMs
# A repeater stands every 300 um along the way, so that no trunk net is long, and loads whose ways start alike
# share the repeaters of the common part.
set trunk_step [expr {300 * $dbu}]
set trunk_nodes [dict create]
set trunk_repeaters 0
proc connect_path {net_name from to pin} {
  global trunk_step trunk_nodes trunk_repeaters
  lassign $from x0 y0
  lassign $to x1 y1
  if {[upright_clear $x1 $y0 $y1]} {
    set corner [list $x1 $y0]
  } else {
    if {![upright_clear $x0 $y0 $y1]} {
      utl::warn FLW 53 "the trunk way to $pin crosses an SRAM"
    }
    set corner [list $x0 $y1]
  }
  lassign $corner xc yc
  set first [expr {abs($xc - $x0) + abs($yc - $y0)}]
  set length [expr {$first + abs($x1 - $xc) + abs($y1 - $yc)}]
  set current $net_name
  for {set walked $trunk_step} {$walked < $length - $trunk_step / 3} {incr walked $trunk_step} {
    if {$walked <= $first} {
      set fraction [expr {double($walked) / $first}]
      set x [expr {round($x0 + $fraction * ($xc - $x0))}]
      set y [expr {round($y0 + $fraction * ($yc - $y0))}]
    } else {
      set fraction [expr {double($walked - $first) / ($length - $first)}]
      set x [expr {round($xc + $fraction * ($x1 - $xc))}]
      set y [expr {round($yc + $fraction * ($y1 - $yc))}]
    }
    set key "$net_name $x $y"
    if {![dict exists $trunk_nodes $key]} {
      set repeater clock_repeater_$trunk_repeaters
      incr trunk_repeaters
      add_clock_buffer $repeater sg13g2_buf_16 ${repeater}_net $x $y
      connect_pin $current $repeater/A
      dict set trunk_nodes $key ${repeater}_net
    }
    set current [dict get $trunk_nodes $key]
  }
  connect_pin $current $pin
}

# List the clock roots of core_clk
# The free tree hangs on the port and each clock gate's tree on its output. The gates themselves are loads of the
# free trunk.
set clock_roots [list [$block findNet core_clk]]
set gates {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
    lappend clock_roots [[$inst findITerm GCLK] getNet]
    lappend gates $inst
  }
}

# Give each root a trunk buffer
# The free trunk starts beside the port. A clock gate drives only its own trunk buffer, since an sg13g2_slgcp_1
# cannot drive the long nets to its regions.
set port_box [[$block findBTerm core_clk] getBBox]
set root_points {}
set root_nets {}
foreach net $clock_roots {
  set index [llength $root_nets]
  set name clock_trunk_root_$index
  if {$index == 0} {
    set x [$port_box xCenter]
    set y [expr {min([$port_box yCenter], $core_y1 - 10 * $dbu)}]
  } else {
    lassign [[lindex $gates [expr {$index - 1}]] getLocation] x y
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  add_clock_buffer $name sg13g2_buf_16 ${name}_net $x $y
  foreach pin $loads {
    disconnect_pin [$net getName] $pin
    connect_pin ${name}_net $pin
  }
  connect_pin [$net getName] $name/A
  lappend root_points [list $x $y]
  lappend root_nets ${name}_net
}

# Split the free trunk from the gates' trunk
# The free registers then take their shared pads on one chain ahead of their own trunk, where the gates take theirs
# ahead of each gate.
set gate_trunk [lindex $root_nets 0]
lassign [lindex $root_points 0] x y
add_clock_buffer clock_trunk_free sg13g2_buf_16 clock_trunk_free_net $x $y
foreach iterm [[$block findNet $gate_trunk] getITerms] {
  if {![$iterm isInputSignal] || [string match sg13g2_*lgcp* [[[$iterm getInst] getMaster] getName]]} continue
  set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  disconnect_pin $gate_trunk $pin
  connect_pin clock_trunk_free_net $pin
}
connect_pin $gate_trunk clock_trunk_free/A
lset root_nets 0 clock_trunk_free_net
set shared_pins [list clock_trunk_free/A {*}[lmap gate $gates {string cat [$gate getName] /CLK}]]

# Set the corridors and channel centres
set corridors [dict create \
  west [expr {$bank_x0 - 15 * $dbu}] \
  gap [expr {($gap_x0 + $gap_x1) / 2}] \
  east [expr {($bank_x1 + $core_x1) / 2}]]
set channel_y [dict create \
  channel_a [expr {($row1_y1 + $row2_y0) / 2}] \
  channel_b [expr {($row3_y1 + $row4_y0) / 2}]]

# Give every segment of every root a tap
# A tap is an sg13g2_buf_16 at its registers' centre. A tap in a channel hangs on a hub of its root in the
# corridor nearest its root and itself, one hub at the corridor's top, one in channel B and one in channel A below
# it, so that every trunk wire passes the SRAM rows only in a corridor. The top hub matters: the gap's top lies
# under the address block, so the way from the port straight to channel B ran over row 4 and came 0.3 ns late in
# a trial of this stage. Other taps hang on the root's trunk directly.
set taps {}
set hubs [dict create]
foreach net $clock_roots root_net $root_nets root_point $root_points {
  set index [lsearch $root_nets $root_net]
  lassign $root_point root_x root_y
  set groups [dict create]
  foreach iterm [[$block findNet $root_net] getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match sg13g2_*lgcp* [$master getName]]} continue
    lassign [pin_point $iterm] x y
    dict lappend groups [clock_segment $x $y] [list $iterm $x $y]
  }
  dict for {segment members} $groups {
    set tap clock_tap_[llength $taps]
    set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members]}]
    lassign $segment area part
    if {$area in {channel_a channel_b}} {
      set y [dict get $channel_y $area]
    }
    add_clock_buffer $tap sg13g2_buf_16 ${tap}_net $x $y
    foreach member $members {
      set pin [[[lindex $member 0] getInst] getName]/CLK
      disconnect_pin $root_net $pin
      connect_pin ${tap}_net $pin
    }
    lappend taps [dict create name $tap root $index segment $segment registers [lmap member $members {lindex $member 0}]]

    # Hang the tap on the trunk or on a hub
    if {$area ni {channel_a channel_b}} {
      connect_path $root_net $root_point [list $x $y] $tap/A
      continue
    }
    set best ""
    dict for {corridor corridor_x} $corridors {
      set cost [expr {abs($root_x - $corridor_x) + abs($corridor_x - $x)}]
      if {$best eq "" || $cost < $best_cost} {
        set best $corridor
        set best_cost $cost
      }
    }
    set corridor_x [dict get $corridors $best]
    foreach channel {channel_b channel_a} {
      set key "$index $best $channel"
      if {![dict exists $hubs $key]} {
        set hub clock_hub_[dict size $hubs]
        set hub_point [list $corridor_x [dict get $channel_y $channel]]
        add_clock_buffer $hub sg13g2_buf_16 ${hub}_net {*}$hub_point
        dict set hubs $key $hub
        if {$channel eq "channel_b"} {
          set top clock_hub_top_[dict size $hubs]
          set top_point [list $corridor_x [expr {$bank_y1 + 20 * $dbu}]]
          add_clock_buffer $top sg13g2_buf_16 ${top}_net {*}$top_point
          connect_path $root_net $root_point $top_point $top/A
          connect_path ${top}_net $top_point $hub_point $hub/A
        } else {
          connect_path [dict get $hubs "$index $best channel_b"]_net \
            [list $corridor_x [dict get $channel_y channel_b]] $hub_point $hub/A
        }
      }
      if {$channel eq $area} break
    }
    connect_path [dict get $hubs "$index $best $area"]_net [list $corridor_x [dict get $channel_y $area]] \
      [list $x $y] $tap/A
  }
  puts "flow: [$net getName]: [dict size $groups] taps"
}

# Hang the gates on the free trunk
foreach gate $gates {
  set name [$gate getName]
  disconnect_pin $gate_trunk $name/CLK
  connect_path $gate_trunk [lindex $root_points 0] [$gate getLocation] $name/CLK
}
puts "flow: built the trunks with [llength $taps] taps, [dict size $hubs] hubs and $trunk_repeaters repeaters"

# Build the trees below the taps
# Clusters of 8 keep the leaves within the cells' fanout limit, and buffers every 100 um keep it on the long
# nets. The tree builder builds only the listed nets, so the trunks stay as placed. The dummy load cell stops
# the tree builder with two corners loaded (CTS-0118), so none is used.
set tree_nets [concat [lmap tap $taps {string cat [dict get $tap name] _net}] cfg_clk hclk]
set cells_before [llength [$block getInsts]]
clock_tree_synthesis -clk_nets $tree_nets -sink_clustering_enable -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 -distance_between_buffers 100 -repair_clock_nets -dont_use_dummy_load
puts "flow: the trees added [expr {[llength [$block getInsts]] - $cells_before}] buffers"

# Split tree nets over the fanout limit
# The tree builder leaves out the buffers of H-tree levels whose segments are short. On commit d1cb7a3 the hclk tree
# went from its level 1 straight to its level 5, so each of its two level-1 buffers drove 16 buffers against the
# cells' limit of 8. Each such net gets one buffer of its driver's master for every group of up to 8 loads, the loads
# taken in order of their place along the net's longer side; every load of the net then sits one buffer deeper, so
# the loads of one net stay balanced. The buffers start at their loads' centre and are legalized with the repairs.
set clock_fanout_limit 8
set split_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [net_driver $net]
  if {$driver eq ""} continue
  set driver_master [[$driver getInst] getMaster]
  if {![string match sg13g2_buf_* [$driver_master getName]]} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [pin_point $iterm] x y
      lappend loads [list $iterm $x $y]
    }
  }
  if {[llength $loads] <= $clock_fanout_limit} continue
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set along [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set loads [lsort -integer -index $along $loads]
  set groups [expr {([llength $loads] + $clock_fanout_limit - 1) / $clock_fanout_limit}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  set net_name [$net getName]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set buffer clock_split_buffer_$split_buffers
    set branch clock_split_$split_buffers
    make_instance $buffer [$driver_master getName]
    odb::dbNet_create $block $branch
    [$block findNet $branch] setSigType CLOCK
    connect_pin $net_name $buffer/A
    connect_pin $branch $buffer/X
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load iterm x y
      set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      disconnect_pin $net_name $pin_name
      connect_pin $branch $pin_name
      incr sum_x $x
      incr sum_y $y
    }
    set instance [$block findInst $buffer]
    $instance setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $instance setPlacementStatus PLACED
    incr split_buffers
  }
  puts "flow: split $net_name, [llength $loads] loads, into $groups branches"
}
puts "flow: put $split_buffers buffers into tree nets over the fanout limit"

# Give distant registers a leaf buffer
# In the gated trees the tree builder stops dividing once a region holds 8 sinks, whatever its size, and hangs the
# registers on the last level without leaf buffers. On commit d1cb7a3, 50 such nets reached registers over 150 um
# from their driver (569 um at most, in the frame writer's output tree), and 18 clock pins broke the 150 ps slew
# limit at the typical corner. Where a net reaches a register over 150 um away, its registers are grouped by place,
# each group within 60 um of its first register, and every group gets a buffer at its centre, so that the net's
# registers stay one buffer apart from the driver alike.
set leaf_reach 150.0
set leaf_group 60.0
set leaf_buffers 0
set leaf_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [net_driver $net]
  if {$driver eq ""} continue
  lassign [pin_point $driver] driver_x driver_y
  set registers {}
  set far 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match sg13g2_*lgcp* [$master getName]]} continue
    lassign [pin_point $iterm] x y
    lappend registers [list $iterm $x $y]
    set far [expr {max($far, double(abs($x - $driver_x) + abs($y - $driver_y)) / $dbu)}]
  }
  if {$far <= $leaf_reach || [llength $registers] < 2} continue
  set groups {}
  foreach register [lsort -integer -index 1 $registers] {
    lassign $register iterm x y
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex [lindex $groups $index] 0] first_iterm first_x first_y
      if {double(abs($x - $first_x) + abs($y - $first_y)) / $dbu <= $leaf_group} {
        lset groups $index [concat [lindex $groups $index] [list $register]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $register]
    }
  }
  set net_name [$net getName]
  foreach group $groups {
    set buffer clock_leaf_buffer_$leaf_buffers
    set branch clock_leaf_$leaf_buffers
    make_instance $buffer sg13g2_buf_8
    odb::dbNet_create $block $branch
    [$block findNet $branch] setSigType CLOCK
    connect_pin $net_name $buffer/A
    connect_pin $branch $buffer/X
    set sum_x 0
    set sum_y 0
    foreach register $group {
      lassign $register iterm x y
      set pin_name [[$iterm getInst] getName]/CLK
      disconnect_pin $net_name $pin_name
      connect_pin $branch $pin_name
      incr sum_x $x
      incr sum_y $y
    }
    set instance [$block findInst $buffer]
    $instance setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $instance setPlacementStatus PLACED
    incr leaf_buffers
  }
  incr leaf_nets
}
puts "flow: put $leaf_buffers leaf buffers on $leaf_nets tree nets that reach registers over $leaf_reach um away"

# Even out the depth of each tap's tree
# The fanout split and the leaf buffers put some registers of a tap one buffer deeper than the rest, 0.17 ns
# later at slow in a trial of this stage. Registers that hang shallower than the deepest of their tap get as many
# sg13g2_buf_8 stages, one chain for the registers of each net, at the registers' centre.
set even_buffers 0
foreach tap $taps {
  set register_nets {}
  set deepest 0
  set todo [list [list [$block findNet [dict get $tap name]_net] 0]]
  while {[llength $todo]} {
    set todo [lassign $todo entry]
    lassign $entry net depth
    set registers {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match sg13g2_buf_* [$master getName]]} {
        lappend todo [list [[[$iterm getInst] findITerm X] getNet] [expr {$depth + 1}]]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers $iterm
      }
    }
    if {[llength $registers]} {
      lappend register_nets [list $net $depth $registers]
      set deepest [expr {max($deepest, $depth)}]
    }
  }
  foreach entry $register_nets {
    lassign $entry net depth registers
    if {$depth == $deepest} continue
    set sum_x 0
    set sum_y 0
    foreach iterm $registers {
      lassign [pin_point $iterm] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $registers]}]
    set y [expr {$sum_y / [llength $registers]}]
    set current [$net getName]
    for {set stage $depth} {$stage < $deepest} {incr stage} {
      set buffer clock_even_buffer_$even_buffers
      incr even_buffers
      add_clock_buffer $buffer sg13g2_buf_8 ${buffer}_net $x $y
      connect_pin $current $buffer/A
      set current ${buffer}_net
    }
    foreach iterm $registers {
      set pin_name [[$iterm getInst] getName]/CLK
      disconnect_pin [$net getName] $pin_name
      connect_pin $current $pin_name
    }
  }
}
puts "flow: put $even_buffers buffers into shallow branches of the taps"

# Propagate clocks and budget ports on the tree
set ::clock_tree_built 1
read_constraints func

# Route globally for the tree estimate
# The placement estimate sees neither the detours round the bank nor the routed capacitance, so the taps are
# balanced on a global route with the resources of the route stage. The spacing rules come off the clock nets as
# they do there, and the tree is legalized first, since the tree builder leaves some buffers off the core, where
# the router finds no pin (GRT-0039).
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
detailed_placement
global_route -allow_congestion -congestion_iterations $route_rounds
estimate_parasitics -global_routing
global_route -start_incremental

# Legalize, route the edited nets and estimate again
# The pads start stacked on their pin's cell, and legalizing spreads them, so they are legalized before each
# estimate.
proc update_estimate {} {
  detailed_placement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  global_route -start_incremental
}

# Read the least and greatest arrival of each tap's registers at both corners
foreach tap $taps {
  lappend tap_pins [lmap iterm [dict get $tap registers] {get_pins [[$iterm getInst] getName]/CLK}]
}
proc tap_figures {} {
  global tap_pins
  set figures {}
  foreach pins $tap_pins {
    set row {}
    foreach corner {slow fast} {
      set times [lmap pin $pins {clock_arrival $pin $corner core_clk}]
      lappend row [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
    }
    lappend figures $row
  }
  return $figures
}

# Pad a pin by whole buffer stages
# The pads start on the pin's cell and are legalized with the repairs. A later pad goes next to the pin, so that
# the first pad of a chain stays the first.
set pad_master sg13g2_buf_4
set pad_count 0
set pad_chains [dict create]
proc pad_pin {pin_name count} {
  global block pad_master pad_count pad_chains
  lassign [split $pin_name /] inst_name pin
  set inst [$block findInst $inst_name]
  lassign [$inst getLocation] x y
  for {set stage 0} {$stage < $count} {incr stage} {
    set net [[[$inst findITerm $pin] getNet] getName]
    set buffer clock_pad_$pad_count
    incr pad_count
    make_instance $buffer $pad_master
    odb::dbNet_create $block ${buffer}_net
    [$block findNet ${buffer}_net] setSigType CLOCK
    disconnect_pin $net $pin_name
    connect_pin $net $buffer/A
    connect_pin ${buffer}_net $buffer/X
    connect_pin ${buffer}_net $pin_name
    place_cell $buffer $x $y
    dict lappend pad_chains $pin_name $buffer
  }
}

# Measure the delay of a pad stage at both corners from the chains
proc pad_stage {} {
  global pad_chains
  set sums {0.0 0.0}
  set stages 0
  dict for {pin_name chain} $pad_chains {
    set first [get_pins [lindex $chain 0]/A]
    set last [get_pins $pin_name]
    set delays [lmap corner {slow fast} {expr {[clock_arrival $last $corner core_clk] - [clock_arrival $first $corner core_clk]}}]
    set sums [list [expr {[lindex $sums 0] + [lindex $delays 0]}] [expr {[lindex $sums 1] + [lindex $delays 1]}]]
    incr stages [llength $chain]
  }
  return [list [expr {[lindex $sums 0] / $stages}] [expr {[lindex $sums 1] / $stages}]]
}

# Report the register spread over the taps
proc report_spread {label figures} {
  global summary
  foreach corner {slow fast} column {0 2} {
    set least [tcl::mathfunc::min {*}[lmap row $figures {lindex $row $column}]]
    set greatest [tcl::mathfunc::max {*}[lmap row $figures {lindex $row [expr {$column + 1}]}]]
    set widest [tcl::mathfunc::max {*}[lmap row $figures {expr {[lindex $row [expr {$column + 1}]] - [lindex $row $column]}}]]
    note $summary [format "%s, %s: register arrivals %.3f to %.3f ns, spread %.3f ns, widest tap %.3f ns" $label $corner \
      [expr {$least * 1e9}] [expr {$greatest * 1e9}] [expr {($greatest - $least) * 1e9}] [expr {$widest * 1e9}]]
  }
}

# Choose the pad stages of every tap
# Pads move a tap at both corners in the ratio of a pad stage, so both corners cannot always be met. The targets
# at slow and fast are searched on a grid up to 0.1 ns and 0.05 ns above the latest tap, each tap takes the whole
# number of stages that keeps it nearest both, and the pair of targets that leaves the least worst distance, with
# half the tap's own spread, wins.
proc choose_stages {figures stage_slow stage_fast} {
  set middles {}
  foreach row $figures {
    lassign $row slow_least slow_greatest fast_least fast_greatest
    lappend middles [list [expr {($slow_least + $slow_greatest) / 2}] [expr {($slow_greatest - $slow_least) / 2}] \
      [expr {($fast_least + $fast_greatest) / 2}] [expr {($fast_greatest - $fast_least) / 2}]]
  }
  set latest_slow [tcl::mathfunc::max {*}[lmap middle $middles {lindex $middle 0}]]
  set latest_fast [tcl::mathfunc::max {*}[lmap middle $middles {lindex $middle 2}]]
  set best ""
  for {set step_slow 0} {$step_slow <= 10} {incr step_slow} {
    set target_slow [expr {$latest_slow + $step_slow * 10e-12}]
    for {set step_fast 0} {$step_fast <= 10} {incr step_fast} {
      set target_fast [expr {$latest_fast + $step_fast * 5e-12}]
      set worst 0.0
      set stages {}
      foreach middle $middles {
        lassign $middle slow half_slow fast half_fast
        set low [expr {int(min(($target_slow - $slow) / $stage_slow, ($target_fast - $fast) / $stage_fast))}]
        set high [expr {int(max(($target_slow - $slow) / $stage_slow, ($target_fast - $fast) / $stage_fast)) + 1}]
        set chosen ""
        for {set count [expr {max(0, $low)}]} {$count <= max(0, $high)} {incr count} {
          set distance [expr {max(abs($slow + $count * $stage_slow - $target_slow) + $half_slow, \
            abs($fast + $count * $stage_fast - $target_fast) + $half_fast)}]
          if {$chosen eq "" || $distance < $chosen_distance} {
            set chosen $count
            set chosen_distance $distance
          }
        }
        lappend stages $chosen
        set worst [expr {max($worst, $chosen_distance)}]
      }
      if {$best eq "" || $worst < $best_worst} {
        set best [list $stages $target_slow $target_fast]
        set best_worst $worst
      }
    }
  }
  return $best
}

# Print each tap's figures to the log
proc print_taps {figures} {
  global taps pad_chains
  foreach tap $taps row $figures {
    set name [dict get $tap name]
    set pads [expr {[dict exists $pad_chains $name/A] ? [llength [dict get $pad_chains $name/A]] : 0}]
    puts [format "flow: %s root %d %s, %d registers, %d pads: slow %.3f to %.3f ns, fast %.3f to %.3f ns" $name \
      [dict get $tap root] [dict get $tap segment] [llength [dict get $tap registers]] $pads \
      {*}[lmap time $row {expr {$time * 1e9}}]]
  }
}

# Balance the taps by padding
# The taps of a root first share the pads that every one of them needs, ahead of the free trunk or ahead of the
# gate, since a later gate clock also leaves its enable more time. A stage was measured at 0.14 ns at slow and
# 0.06 ns at fast, and each round measures it again.
set stage_delays {0.14e-9 0.06e-9}
proc balance_round {round} {
  global taps root_nets shared_pins stage_delays pad_count
  set figures [tap_figures]
  report_spread "balance round $round" $figures
  print_taps $figures
  lassign [choose_stages $figures {*}$stage_delays] stages
  set added 0
  for {set index 0} {$index < [llength $root_nets]} {incr index} {
    set own {}
    foreach tap $taps count $stages {
      if {[dict get $tap root] == $index} {
        lappend own $count
      }
    }
    set shared [tcl::mathfunc::min {*}$own]
    if {$shared > 0} {
      pad_pin [lindex $shared_pins $index] $shared
      incr added $shared
    }
    set stages [lmap tap $taps count $stages {expr {[dict get $tap root] == $index ? $count - $shared : $count}}]
  }
  foreach tap $taps count $stages {
    if {$count > 0} {
      pad_pin [dict get $tap name]/A $count
      incr added $count
    }
  }
  puts "flow: balance round $round added $added pads, $pad_count in all"
  if {$added} {
    update_estimate
    set stage_delays [pad_stage]
    puts [format "flow: a pad stage takes %.3f ns at slow and %.3f ns at fast" [expr {[lindex $stage_delays 0] * 1e9}] \
      [expr {[lindex $stage_delays 1] * 1e9}]]
  }
  return $added
}
for {set round 1} {$round <= 3} {incr round} {
  if {![balance_round $round]} break
}


# List taps on the free tree of core_clk
# Every net ahead of the clock gates may clock an SRAM, the trunk, the pads and the trees below the taps, as long
# as it stays within the fanout limit. The SRAM branches themselves are left out, so that no branch hangs on
# itself.
proc free_taps {} {
  global block clock_fanout_limit
  set taps {}
  set todo [list [$block findNet core_clk]]
  while {[llength $todo]} {
    set todo [lassign $todo net]
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![string match sram_clock_* [$inst getName]]} {
        lappend todo [[$inst findITerm X] getNet]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "" || $loads >= $clock_fanout_limit} continue
    set inst [$driver getInst]
    set output [get_pins [$inst getName]/[[$driver getMTerm] getName]]
    lassign [$inst getLocation] x y
    lappend taps [list $net $inst [clock_arrival $output slow core_clk] $x $y]
  }
  return $taps
}

# Trim each tap by the size of its buffer
# A pad stage takes about 0.15 ns at slow, so a tap can lie half of that off the latest. A smaller tap buffer
# moves its registers by part of a stage. Every tap is tried at each size, with the route and estimate redone,
# since a cell swap drops its nets' estimate; each tap then keeps the size that brings it nearest the latest tap
# at both corners, as long as its output slew stays under 0.3 ns at slow.
proc trim_taps {} {
  global taps
  set figures [tap_figures]
  set tap_names [lmap tap $taps {dict get $tap name}]
  set slew_limit [sta::time_sta_ui 0.3e-9]
  set trim_sizes {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4}
  set trials [dict create sg13g2_buf_16 $figures]
  set slews [dict create sg13g2_buf_16 [lmap name $tap_names {expr 0}]]
  foreach size [lrange $trim_sizes 1 end] {
    foreach name $tap_names {
      replace_cell $name $size
    }
    update_estimate
    dict set trials $size [tap_figures]
    dict set slews $size [lmap name $tap_names {get_property [get_pins $name/X] slew_max}]
  }
  set middle_slow [tcl::mathfunc::max {*}[lmap row $figures {expr {([lindex $row 0] + [lindex $row 1]) / 2}}]]
  set middle_fast [tcl::mathfunc::max {*}[lmap row $figures {expr {([lindex $row 2] + [lindex $row 3]) / 2}}]]
  set trimmed 0
  foreach name $tap_names index [lsearch -all $tap_names *] {
    set best ""
    foreach size $trim_sizes {
      if {[lindex [dict get $slews $size] $index] > $slew_limit} continue
      lassign [lindex [dict get $trials $size] $index] slow_least slow_greatest fast_least fast_greatest
      set distance [expr {max(abs(($slow_least + $slow_greatest) / 2 - $middle_slow) + ($slow_greatest - $slow_least) / 2, \
        abs(($fast_least + $fast_greatest) / 2 - $middle_fast) + ($fast_greatest - $fast_least) / 2)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $size
        set best_distance $distance
      }
    }
    replace_cell $name $best
    if {$best ne "sg13g2_buf_16"} {
      incr trimmed
    }
  }
  update_estimate

  # Take back each trim that left its tap farther off
  # The sizes are tried on every tap at once, and a tap's shift there also holds its neighbours' change of load.
  set undone 0
  foreach name $tap_names row [tap_figures] before $figures {
    set distances {}
    foreach figures_of [list $row $before] {
      lassign $figures_of slow_least slow_greatest fast_least fast_greatest
      lappend distances [expr {max(abs(($slow_least + $slow_greatest) / 2 - $middle_slow) + ($slow_greatest - $slow_least) / 2, \
        abs(($fast_least + $fast_greatest) / 2 - $middle_fast) + ($fast_greatest - $fast_least) / 2)}]
    }
    if {[lindex $distances 0] > [lindex $distances 1] && [get_property [get_cells $name] ref_name] ne "sg13g2_buf_16"} {
      replace_cell $name sg13g2_buf_16
      incr undone
      incr trimmed -1
    }
  }
  if {$undone} {
    update_estimate
  }
  puts "flow: trimmed $trimmed taps by their buffer's size, $undone trims taken back"
}

# Hang each SRAM on the free tree
# Each SRAM gets its own buffer beside a tap of the free tree whose arrival lies the planned advance ahead of the
# registers' mean at the slow corner, and a repeater in front of its clock pin, since a branch of a millimetre or
# more alone breaks the pin's slew limit of 0.38 ns. The tap must lie within 500 um of the pin, on a way clear of
# the SRAM rows, since a longer branch, mostly wire, came out up to 0.4 ns less advanced at fast than at slow in a
# trial of this stage. The branch starts on an sg13g2_buf_8, so that the load added to the balanced tree stays
# small, and the taps are balanced again with the branches on before the last round, which aims at the new mean.
# The branch delay is taken to grow with the distance from the tap to the pin, and each later round fits that
# slope to the branches measured in the round before. Cells and pins are edited through the timer, so that its
# graph follows each change.
set sram_advance 0.8e-9
set sram_reach [expr {500 * $dbu}]
set sram_buffer sg13g2_buf_8
set sram_repeater sg13g2_buf_8
set branch_base 0.25e-9
set branch_slope 0.3e-9
lassign [register_arrivals core_clk slow] register_mean
set sram_target [expr {$register_mean - $sram_advance}]
note $summary [format "SRAM clock target at slow: %.3f ns, %.3f ns before the registers' mean" \
  [expr {$sram_target * 1e9}] [expr {$sram_advance * 1e9}]]
set sram_taps [free_taps]
for {set round 1} {$round <= 4} {incr round} {
  if {$round == 4} {
    balance_round 4
    trim_taps
    balance_round 5
    lassign [register_arrivals core_clk slow] register_mean
    set sram_target [expr {$register_mean - $sram_advance}]
    note $summary [format "SRAM clock target at slow after balancing: %.3f ns" [expr {$sram_target * 1e9}]]
    set sram_taps [free_taps]
  }
  foreach inst $srams {
    set name [$inst getName]
    set index [lsearch $srams $inst]
    set pin_box [[$inst findITerm A_CLK] getBBox]
    set macro_box [$inst getBBox]
    if {[$pin_box yCenter] - [$macro_box yMin] < [$macro_box yMax] - [$pin_box yCenter]} {
      set outside_y [expr {[$macro_box yMin] - round(8 * $dbu)}]
    } else {
      set outside_y [expr {[$macro_box yMax] + round(5 * $dbu)}]
    }
    set best ""
    foreach tap $sram_taps {
      lassign $tap net tap_inst arrival tap_x tap_y
      if {abs($tap_x - [$pin_box xCenter]) + abs($tap_y - $outside_y) > $sram_reach} continue
      if {![clear_path $tap_x $tap_y [$pin_box xCenter] $outside_y]} continue
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "sram_clock_buffer_$index"} {
          incr loads
        }
      }
      if {$loads >= $clock_fanout_limit} continue
      set distance [expr {double(abs($tap_x - [$pin_box xCenter]) + abs($tap_y - [$pin_box yCenter])) / $dbu / 1000}]
      set error [expr {abs($arrival + $branch_base + $branch_slope * $distance - $sram_target)}]
      if {$best eq "" || $error < $best_error} {
        set best $tap
        set best_error $error
      }
    }
    if {$best eq ""} {
      utl::error FLW 52 "no tap of the free tree lies within reach of $name"
    }
    lassign $best net tap_inst arrival tap_x tap_y
    if {$round == 1} {
      make_instance sram_clock_buffer_$index $sram_buffer
      make_instance sram_clock_repeater_$index $sram_repeater
      foreach branch [list sram_clock_$index sram_clock_pin_$index] {
        odb::dbNet_create $block $branch
        [$block findNet $branch] setSigType CLOCK
      }
      connect_pin sram_clock_$index sram_clock_buffer_$index/X
      connect_pin sram_clock_$index sram_clock_repeater_$index/A
      connect_pin sram_clock_pin_$index sram_clock_repeater_$index/X
      connect_pin sram_clock_pin_$index $name/A_CLK
      connect_pin [$net getName] sram_clock_buffer_$index/A

      # Place the repeater just outside the pin's edge
      set repeater [$block findInst sram_clock_repeater_$index]
      $repeater setLocation [$pin_box xCenter] $outside_y
      $repeater setPlacementStatus PLACED
    } else {
      set old [[[$block findInst sram_clock_buffer_$index] findITerm A] getNet]
      if {[$old getName] eq [$net getName]} continue
      disconnect_pin [$old getName] sram_clock_buffer_$index/A
      connect_pin [$net getName] sram_clock_buffer_$index/A
      puts "flow: round $round moved the clock of $name from [$old getName] to [$net getName]"
    }
    set buffer [$block findInst sram_clock_buffer_$index]
    $buffer setLocation $tap_x [expr {$tap_y + round(3.78 * $dbu)}]
    $buffer setPlacementStatus PLACED
  }
  update_estimate

  # Fit the slope of the branch delay
  set slopes {}
  foreach inst $srams {
    set name [$inst getName]
    set buffer [$block findInst sram_clock_buffer_[lsearch $srams $inst]]
    set tap_pin [net_driver [[$buffer findITerm A] getNet]]
    set tap_arrival [clock_arrival [get_pins [[$tap_pin getInst] getName]/[[$tap_pin getMTerm] getName]] slow core_clk]
    set arrival [clock_arrival [get_pins $name/A_CLK] slow core_clk]
    set pin_box [[$inst findITerm A_CLK] getBBox]
    lassign [[$tap_pin getInst] getLocation] tap_x tap_y
    set distance [expr {double(abs($tap_x - [$pin_box xCenter]) + abs($tap_y - [$pin_box yCenter])) / $dbu / 1000}]
    if {$distance > 0.1} {
      lappend slopes [expr {($arrival - $tap_arrival - $branch_base) / $distance}]
    }
    puts [format "flow: round %d, %s: tap %.3f ns, branch %.3f ns over %.0f um, advance %.3f ns at slow" $round \
      $name [expr {$tap_arrival * 1e9}] [expr {($arrival - $tap_arrival) * 1e9}] [expr {$distance * 1000}] \
      [expr {($register_mean - $arrival) * 1e9}]]
  }
  if {[llength $slopes]} {
    set branch_slope [expr {[tcl::mathop::+ {*}$slopes] / [llength $slopes]}]
  }
  puts [format "flow: round %d, branch delay %.3f ns per mm" $round [expr {$branch_slope * 1e9}]]
}

# Balance once more with the SRAM branches on their last taps
# The last SRAM round can move every branch after the last balance round: on the RTL of the reset-crossing fix it
# moved all twelve, and the spread at slow grew from 0.161 to 0.257 ns, which the trim ECO could not take back.
balance_round 6

# Report the balance
set figures [tap_figures]
report_spread "balanced" $figures
print_taps $figures

# Report the tree before repair
proc report_tree {channel label} {
  global srams
  foreach corner {slow fast} {
    lassign [register_arrivals core_clk $corner] mean least greatest count
    note $channel [format "%s, %s: core_clk insertion delay mean %.3f ns, least %.3f ns, greatest %.3f ns over %d registers, skew %.3f ns" \
      $label $corner [expr {$mean * 1e9}] [expr {$least * 1e9}] [expr {$greatest * 1e9}] $count \
      [expr {($greatest - $least) * 1e9}]]
    set advances {}
    foreach inst $srams {
      lappend advances [expr {$mean - [clock_arrival [get_pins [$inst getName]/A_CLK] $corner core_clk]}]
    }
    note $channel [format "%s, %s: SRAM clock advance least %.3f ns, greatest %.3f ns" $label $corner \
      [expr {[tcl::mathfunc::min {*}$advances] * 1e9}] [expr {[tcl::mathfunc::max {*}$advances] * 1e9}]]
    foreach clock {cfg_clk hclk} {
      lassign [register_arrivals $clock $corner] mean least greatest count
      note $channel [format "%s, %s: %s insertion delay mean %.3f ns, skew %.3f ns over %d registers" \
        $label $corner $clock [expr {$mean * 1e9}] [expr {($greatest - $least) * 1e9}] $count]
    }
  }
}
report_tree $summary "tree"
flush $summary
foreach inst $srams {
  set name [$inst getName]
  note $summary [format "SRAM clock %s: slow %.3f ns, fast %.3f ns, on %s" $name \
    [expr {[clock_arrival [get_pins $name/A_CLK] slow core_clk] * 1e9}] \
    [expr {[clock_arrival [get_pins $name/A_CLK] fast core_clk] * 1e9}] \
    [[[[$block findInst sram_clock_buffer_[lsearch $srams $inst]] findITerm A] getNet] getName]]
}

# Close the route and restore the placement estimate
# The repairs estimate from placement, as in the flow's other stages before global routing.
global_route -end_incremental -allow_congestion
estimate_parasitics -placement

# Repair setup in operation
# The SDC still holds the test pins here, so that no scan or test path is repaired for setup. Buffer removal is off
# so that the pin-field buffers of the placement stay.
repair_timing -setup -skip_buffer_removal -verbose

# Buffer long clock gate enables
# A gate is clocked about 1.5 ns ahead of its registers, and the tree builder moves it among them, so its enable net
# can cross the bank. The frame writer's output gate sat in channel B, 300 um across the bank from an o21ai_1 that
# drove the detour alone, and missed its gating check by 0.71 ns at global route, where the placement estimate here
# had seen no miss. A strong buffer beside the driver of every enable longer than 100 um takes the wire. The cells
# and pins are edited through the timer, since insert_buffer stops with signal 8 in this session.
set enable_buffers 0
foreach gate [get_cells -filter "ref_name == sg13g2_slgcp_1"] {
  set gate_inst [sta::sta_to_db_inst $gate]
  set gate_name [$gate_inst getName]
  set net [[[$gate_inst findITerm GATE] getNet] getName]
  set driver [[net_driver [$block findNet $net]] getInst]
  lassign [$driver getLocation] x y
  lassign [$gate_inst getLocation] gate_x gate_y
  set distance [expr {double(abs($x - $gate_x) + abs($y - $gate_y)) / $dbu}]
  if {$distance <= 100} continue
  set buffer gate_enable_buffer_$enable_buffers
  make_instance $buffer sg13g2_buf_8
  odb::dbNet_create $block ${buffer}_net
  disconnect_pin $net $gate_name/GATE
  connect_pin $net $buffer/A
  connect_pin ${buffer}_net $buffer/X
  connect_pin ${buffer}_net $gate_name/GATE
  set instance [$block findInst $buffer]
  $instance setLocation $x $y
  $instance setPlacementStatus PLACED
  puts [format "flow: buffered the enable of %s beside %s, %.0f um away" $gate_name [$driver getName] $distance]
  incr enable_buffers
}

# Repair hold with the test pins free
# The pins are freed as in placement, so that the scan chain paths get hold repair too.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
set cells_before [llength [$block getInsts]]
# The enable buffers were made through the timer, after which the resizer stopped on EST-0104 (inconsistent
# parasitics state) on the RTL of commit 50a69d5, so the placement estimate is made again first.
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.05 -verbose
detailed_placement

# Repair hold again after legalization
# Legalization reopens some of the hold paths that the first pass closed.
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.05 -verbose
note $summary "hold repair added [expr {[llength [$block getInsts]] - $cells_before}] cells"
close $summary

# Legalize and check
detailed_placement
check_placement -verbose
check_macros

# Check supplies and save
global_connect
check_supply_pins
save_stage cts
