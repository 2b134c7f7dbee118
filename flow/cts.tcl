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

# Build the trees
# Clusters of 8 keep the leaves within the cells' fanout limit, and root buffers every 100 um keep it on the long
# root nets. The dummy load cell stops the tree builder with two corners loaded (CTS-0118), so none is used.
set cells_before [llength [$block getInsts]]
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -repair_clock_nets -dont_use_dummy_load
puts "flow: the trees added [expr {[llength [$block getInsts]] - $cells_before}] buffers"

# Split tree nets over the fanout limit
# The tree builder leaves out the buffers of H-tree levels whose segments are short. On commit d1cb7a3 the hclk tree
# went from its level 1 straight to its level 5, so each of its two level-1 buffers drove 16 buffers against the
# cells' limit of 8. Each such net gets one buffer of its driver's master for every group of up to 8 loads, the loads
# taken in order of their place along the net's longer side; every load of the net then sits one buffer deeper, so
# the loads of one net stay balanced. The buffers start at their loads' centre and are legalized with the repairs.
proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [$box xCenter] [$box yCenter]]
}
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

# Delay each clock gate by one buffer
# The tree builder balances the gated branches coarsely: on commit 6916cb0 the registers behind the clock gates sat
# one to four levels shallower than the free ones, 0.11 ns earlier on average, and core_clk skew was 0.778 ns at
# slow. One sg13g2_buf_2 ahead of each gate's clock pin took it to 0.615 ns at slow and 0.492 ns at fast in a trial
# of this stage; two took it to 0.650 ns. The buffer starts on the gate's site and is legalized with the repairs.
set gate_buffers 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  set tree_net [$clock_pin getNet]
  if {$tree_net eq "NULL"} continue
  set buffer gate_clock_buffer_$gate_buffers
  make_instance $buffer sg13g2_buf_2
  odb::dbNet_create $block gate_clock_$gate_buffers
  [$block findNet gate_clock_$gate_buffers] setSigType CLOCK
  disconnect_pin [$tree_net getName] [$inst getName]/CLK
  connect_pin [$tree_net getName] $buffer/A
  connect_pin gate_clock_$gate_buffers $buffer/X
  connect_pin gate_clock_$gate_buffers [$inst getName]/CLK
  lassign [$inst getLocation] x y
  set buffer_inst [$block findInst $buffer]
  $buffer_inst setLocation $x $y
  $buffer_inst setPlacementStatus PLACED
  incr gate_buffers
}
puts "flow: put a buffer ahead of $gate_buffers clock gates"

# Propagate clocks and budget ports on the tree
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement

# List taps on the register tree of core_clk
proc register_taps {} {
  set taps {}
  foreach net [[ord::get_db_block] getNets] {
    if {![string match clknet_*_core_clk_regs [$net getName]]} continue
    set driver [net_driver $net]
    set inst [$driver getInst]
    set output [get_pins [$inst getName]/[[$driver getMTerm] getName]]
    lassign [$inst getLocation] x y
    lappend taps [list $net $inst [clock_arrival $output slow core_clk] $x $y]
  }
  return $taps
}

# Hang each SRAM on the register tree
# Each SRAM gets its own buffer beside a tap of the register tree whose arrival lies the planned advance ahead of
# the registers' mean at the slow corner, and a repeater in front of its clock pin, since a branch of a millimetre
# or more alone breaks the pin's slew limit of 0.38 ns. The branch delay is taken to grow with the distance from
# the tap to the pin, and each later round fits that slope to the branches measured in the round before. Cells
# and pins are edited through the timer, so that its graph follows each change.
set sram_advance 0.8e-9
set sram_buffer sg13g2_buf_16
set sram_repeater sg13g2_buf_8
set branch_base 0.25e-9
set branch_slope 0.3e-9
lassign [register_arrivals core_clk slow] register_mean
set sram_target [expr {$register_mean - $sram_advance}]
note $summary [format "SRAM clock target at slow: %.3f ns, %.3f ns before the registers' mean" \
  [expr {$sram_target * 1e9}] [expr {$sram_advance * 1e9}]]
set taps [register_taps]
for {set round 1} {$round <= 3} {incr round} {
  foreach inst $srams {
    set name [$inst getName]
    set index [lsearch $srams $inst]
    set pin_box [[$inst findITerm A_CLK] getBBox]
    set best ""
    foreach tap $taps {
      lassign $tap net tap_inst arrival tap_x tap_y
      set distance [expr {double(abs($tap_x - [$pin_box xCenter]) + abs($tap_y - [$pin_box yCenter])) / $dbu / 1000}]
      set error [expr {abs($arrival + $branch_base + $branch_slope * $distance - $sram_target)}]
      if {$best eq "" || $error < $best_error} {
        set best $tap
        set best_error $error
      }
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
      set macro_box [$inst getBBox]
      if {[$pin_box yCenter] - [$macro_box yMin] < [$macro_box yMax] - [$pin_box yCenter]} {
        set y [expr {[$macro_box yMin] - round(8 * $dbu)}]
      } else {
        set y [expr {[$macro_box yMax] + round(5 * $dbu)}]
      }
      set repeater [$block findInst sram_clock_repeater_$index]
      $repeater setLocation [$pin_box xCenter] $y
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
  estimate_parasitics -placement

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

# Repair setup in operation
# The SDC still holds the test pins here, so that no scan or test path is repaired for setup.
repair_timing -setup -verbose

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
