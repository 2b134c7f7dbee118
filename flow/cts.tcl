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

# Propagate clocks and budget ports on the tree
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement

# Read the clock arrival at each buffer that drives register clock pins
# The leaf nets are short, so the arrival at the buffer's output stands for its registers.
proc leaf_buffers {clock corner} {
  set leaves [dict create]
  foreach pin [get_pins -of_objects [all_registers -cells -edge_triggered] -filter "name == CLK"] {
    if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set driver [net_driver [[sta::sta_to_db_pin $pin] getNet]]
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
    set name [[$driver getInst] getName]
    if {[dict exists $leaves $name]} continue
    dict set leaves $name [clock_arrival [get_pins $name/[[$driver getMTerm] getName]] $corner $clock]
  }
  return [dict filter $leaves value ?*]
}

# Balance the leaves of core_clk
# The tree builder balances its branches only coarsely, and the leaves in the read channels, which its wires reach
# only around the SRAMs, arrive last. Each leaf buffer that arrives early gets a delay cell at its input. A delay
# cell also slows the leaf buffer behind it through its slow edge, so each cell's delay is taken as the shift that
# it gave its leaves in the round before, and a later round swaps the cells that missed.
set balance_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set balance_delay [dict create sg13g2_buf_1 0.2e-9 sg13g2_buf_2 0.18e-9 sg13g2_dlygate4sd1_1 0.45e-9 \
  sg13g2_dlygate4sd2_1 0.55e-9 sg13g2_dlygate4sd3_1 0.9e-9]
set balance_tolerance 0.03e-9
set balance_cells_added 0
proc closest_cell {delay} {
  global balance_cells balance_delay
  set best ""
  foreach cell $balance_cells {
    set error [expr {abs([dict get $balance_delay $cell] - $delay)}]
    if {$best eq "" || $error < $best_error} {
      set best $cell
      set best_error $error
    }
  }
  return $best
}
set balance_cell_of [dict create]
set balance_name_of [dict create]
set previous_means [dict create]
set previous_cell [dict create]
for {set round 1} {$round <= $balance_rounds} {incr round} {
  set means [leaf_buffers core_clk slow]
  if {$round == 1} {
    set target [tcl::mathfunc::max {*}[dict values $means]]
  }

  # Refit each cell's delay from the shifts of the leaves that got it in the round before
  set shifts [dict create]
  dict for {leaf change} $previous_cell {
    lassign $change old_cell new_cell
    if {![dict exists $means $leaf]} continue
    set shift [expr {[dict get $means $leaf] - [dict get $previous_means $leaf]}]
    set old_delay [expr {$old_cell eq "" ? 0.0 : [dict get $balance_delay $old_cell]}]
    dict lappend shifts $new_cell [expr {$old_delay + $shift}]
  }
  dict for {cell delays} $shifts {
    dict set balance_delay $cell [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
  }
  set previous_means $means
  set previous_cell [dict create]

  # Add or swap a delay cell at each leaf that misses the target
  set off 0
  dict for {leaf mean} $means {
    set lag [expr {$target - $mean}]
    if {abs($lag) <= $balance_tolerance} continue
    set cell_now [expr {[dict exists $balance_cell_of $leaf] ? [dict get $balance_cell_of $leaf] : ""}]
    set delay_now [expr {$cell_now eq "" ? 0.0 : [dict get $balance_delay $cell_now]}]
    if {$cell_now eq "" && $lag < 0} continue
    incr off
    set cell [closest_cell [expr {$delay_now + $lag}]]
    if {$cell eq $cell_now} continue
    dict set previous_cell $leaf [list $cell_now $cell]
    dict set balance_cell_of $leaf $cell
    if {$cell_now ne ""} {
      replace_cell [dict get $balance_name_of $leaf] $cell
      continue
    }
    set input_net [[[$block findInst $leaf] findITerm A] getNet]
    set name balance_[incr balance_cells_added]
    dict set balance_name_of $leaf $name
    make_instance $name $cell
    odb::dbNet_create $block ${name}_clock
    [$block findNet ${name}_clock] setSigType CLOCK
    disconnect_pin [$input_net getName] $leaf/A
    connect_pin [$input_net getName] $name/A
    connect_pin ${name}_clock $name/X
    connect_pin ${name}_clock $leaf/A
    set inst [$block findInst $name]
    $inst setLocation {*}[[$block findInst $leaf] getLocation]
    $inst setPlacementStatus PLACED
  }
  puts [format "flow: balance round %d, target %.3f ns, leaves from %.3f to %.3f ns, %d of %d off target, %d delay cells" \
    $round [expr {$target * 1e9}] [expr {[tcl::mathfunc::min {*}[dict values $means]] * 1e9}] \
    [expr {[tcl::mathfunc::max {*}[dict values $means]] * 1e9}] $off [dict size $means] $balance_cells_added]
  puts "flow: delay cell delays $balance_delay"
  if {!$off} break
  estimate_parasitics -placement
}
detailed_placement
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
