# Clock tree balancing trial
# Sourced from a copy of flow/cts.tcl, right after the clock constraints are read and the placement parasitics
# estimated, ahead of the SRAM clock branches. It is not part of the flow (runs/clock_balance_trial.rst).

set balance_tolerance 0.05e-9
set balance_buffer sg13g2_buf_8
set balance_rounds 5
set balance_base 0.20e-9
set balance_slope 0.25e-9
set balance_fanout 8
set balance_reach 1200.0
set balance_move_limit 2

# Registers' clock pins behind an output net, through buffers, inverters and clock gates
proc fanout_registers {net} {
  set pins {}
  set todo [list $net]
  while {[llength $todo]} {
    set todo [lassign $todo current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock]} continue
      if {[string match sg13g2_*lgcp* $master] || [string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend todo [$out getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend pins [get_pins [$inst getName]/CLK]
      }
    }
  }
  return $pins
}

proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

proc balance_mean {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_arrival $pin slow core_clk]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Groups: {input iterm, output net, register pins, tree}
# The ungated tree is named core_clk here; a gated tree by its gate's output net.
set balance_groups {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^clkbuf_leaf_\d+_(.*)$} $name -> tree]} {
    if {$tree eq "core_clk_regs"} { set tree core_clk }
  } elseif {[string match gate_clock_buffer_* $name]} {
    set tree core_clk
  } elseif {[string match clock_leaf_buffer_* $name]} {
    set input_net [[$inst findITerm A] getNet]
    if {![regexp {^clknet_(?:\d+_)+(.*)$} [$input_net getName] -> tree]} {
      set tree [$input_net getName]
    }
    if {$tree eq "core_clk_regs"} { set tree core_clk }
  } else {
    continue
  }
  if {![string match *_regs $tree] && $tree ne "core_clk" && [$block findNet $tree] eq "NULL"} continue
  if {$tree ne "core_clk"} {
    set root [net_driver [$block findNet $tree]]
    if {$root eq "" || ![string match sg13g2_*lgcp* [[[$root getInst] getMaster] getName]]} continue
  }
  set out ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set out [$iterm getNet] }
  }
  if {$out eq "" || $out eq "NULL"} continue
  set pins [fanout_registers $out]
  if {![llength $pins]} continue
  lappend balance_groups [list [$inst findITerm A] $out $pins $tree [string match gate_clock_buffer_* $name]]
}

# Registers hung on an inner net of a tree, with no leaf buffer, are groups of their own
foreach net [$block getNets] {
  set name [$net getName]
  if {[string match clknet_leaf_* $name]} continue
  if {![regexp {^clknet_(?:\d+_)+(.*)$} $name -> tree]} continue
  if {$tree eq "core_clk_regs"} { set tree core_clk }
  if {$tree ne "core_clk"} {
    if {[$block findNet $tree] eq "NULL"} continue
    set root [net_driver [$block findNet $tree]]
    if {$root eq "" || ![string match sg13g2_*lgcp* [[[$root getInst] getMaster] getName]]} continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match sg13g2_*lgcp* $master] || [[[$iterm getInst] getMaster] isBlock]} continue
    lappend balance_groups [list $iterm "" [list [get_pins [[$iterm getInst] getName]/CLK]] $tree 0]
  }
}

# Taps: drivers of each tree's inner nets, by tree
proc balance_taps {} {
  set block [ord::get_db_block]
  set taps [dict create]
  foreach net [$block getNets] {
    set name [$net getName]
    if {[string match clknet_leaf_* $name]} continue
    if {[regexp {^clknet_(?:\d+_)+(.*)$} $name -> tree]} {
      if {$tree in {core_clk_regs core_clk}} { set tree core_clk }
    } else {
      set driver [net_driver $net]
      if {$driver eq "" || ![string match sg13g2_*lgcp* [[[$driver getInst] getMaster] getName]]} continue
      set tree $name
    }
    set driver [net_driver $net]
    if {$driver eq ""} continue
    set inst [$driver getInst]
    set output [get_pins [$inst getName]/[[$driver getMTerm] getName]]
    set arrival [clock_arrival $output slow core_clk]
    if {$arrival eq ""} continue
    lassign [$inst getLocation] x y
    dict lappend taps $tree [list $net $inst $arrival $x $y]
  }
  return $taps
}

proc net_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

set register_times {}
foreach pin [get_pins -of_objects [all_registers -cells -edge_triggered] -filter "name == CLK"] {
  if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set time [clock_arrival $pin slow core_clk]
  if {$time ne ""} { lappend register_times $time }
}
set register_times [lsort -real $register_times]
set balance_target [lindex $register_times [expr {[llength $register_times] / 2}]]
note $summary [format "balance: %d groups, target %.3f ns at slow (the registers' median)" \
  [llength $balance_groups] [expr {$balance_target * 1e9}]]

set balance_count 0
array unset balance_of
array unset balance_moves
array unset balance_pin
array unset balance_actual
for {set round 1} {$round <= $balance_rounds} {incr round} {
  set taps [balance_taps]
  set moved 0

  # Fit the branch delay to the branches of the round before
  set branches {}
  foreach key [array names balance_of] {
    set buffer $balance_of($key)
    set tap_pin [net_driver [[[$block findInst $buffer] findITerm A] getNet]]
    set tap_arrival [clock_arrival [get_pins [[$tap_pin getInst] getName]/[[$tap_pin getMTerm] getName]] slow core_clk]
    set arrival [clock_arrival [get_pins $key/$balance_pin($key)] slow core_clk]
    lassign [[$tap_pin getInst] getLocation] tx ty
    lassign [pin_point [[$block findInst $key] findITerm $balance_pin($key)]] px py
    set distance [expr {double(abs($tx - $px) + abs($ty - $py)) / $dbu / 1000}]
    lappend branches [list $distance [expr {$arrival - $tap_arrival}]]
    set balance_actual($key) [list [[$tap_pin getInst] getName] [expr {$arrival - $tap_arrival}] $distance]
  }
  if {[llength $branches] >= 4} {
    set n [llength $branches]
    set sx 0.0; set sy 0.0; set sxx 0.0; set sxy 0.0
    foreach b $branches {
      lassign $b x y
      set sx [expr {$sx + $x}]; set sy [expr {$sy + $y}]
      set sxx [expr {$sxx + $x * $x}]; set sxy [expr {$sxy + $x * $y}]
    }
    set det [expr {$n * $sxx - $sx * $sx}]
    if {$det > 1e-9} {
      set balance_slope [expr {($n * $sxy - $sx * $sy) / $det}]
      set balance_base [expr {($sy - $balance_slope * $sx) / $n}]
    }
  }
  array unset balance_corr
  foreach key [array names balance_actual] {
    lassign $balance_actual($key) tap_name actual distance
    set balance_corr($key) [expr {$actual - ($balance_base + $balance_slope * $distance)}]
  }
  # Move the clock gates in the first round and the leaves and registers after it
  set phase [expr {$round == 1}]
  set measured {}
  foreach group $balance_groups {
    lassign $group input out pins tree gate
    if {$gate != $phase} continue
    lappend measured [list $input [balance_mean $pins] [clock_arrival [get_pins [[$input getInst] getName]/[[$input getMTerm] getName]] slow core_clk] $tree]
  }
  foreach entry $measured {
    lassign $entry input mean arrival tree
    set stage [expr {$mean - $arrival}]
    set wanted [expr {$balance_target - $stage}]
    set key [[$input getInst] getName]
    if {abs($mean - $balance_target) <= $balance_tolerance} continue
    if {[info exists balance_moves($key)] && $balance_moves($key) >= $balance_move_limit} continue
    lassign [pin_point $input] px py
    set best ""
    if {![dict exists $taps $tree]} continue
    foreach tap [dict get $taps $tree] {
      lassign $tap net tap_inst tap_arrival tx ty
      if {$tap_arrival eq ""} continue
      set distance [expr {double(abs($tx - $px) + abs($ty - $py)) / $dbu / 1000}]
      if {$distance * 1000 > $balance_reach} continue
      if {[net_loads $net] >= $balance_fanout} continue
      set correction [expr {[info exists balance_corr($key)] ? $balance_corr($key) : 0.0}]
      set error [expr {abs($tap_arrival + $balance_base + $balance_slope * $distance + $correction - $wanted)}]
      if {$best eq "" || $error < $best_error} {
        set best $tap
        set best_error $error
      }
    }
    if {$best eq ""} continue
    if {$best_error >= abs($arrival - $wanted) - 0.03e-9} continue
    lassign $best net tap_inst tap_arrival tx ty
    if {[info exists balance_of($key)]} {
      set buffer $balance_of($key)
      set old [[[$block findInst $buffer] findITerm A] getNet]
      if {[$old getName] eq [$net getName]} continue
      disconnect_pin [$old getName] $buffer/A
      connect_pin [$net getName] $buffer/A
    } else {
      set buffer balance_clock_buffer_$balance_count
      set branch balance_clock_$balance_count
      incr balance_count
      make_instance $buffer $balance_buffer
      odb::dbNet_create $block $branch
      [$block findNet $branch] setSigType CLOCK
      set old [$input getNet]
      disconnect_pin [$old getName] $key/[[$input getMTerm] getName]
      connect_pin [$net getName] $buffer/A
      connect_pin $branch $buffer/X
      connect_pin $branch $key/[[$input getMTerm] getName]
      set balance_of($key) $buffer
      set balance_pin($key) [[$input getMTerm] getName]
    }
    set instance [$block findInst $buffer]
    $instance setLocation $tx [expr {$ty + round(3.78 * $dbu)}]
    $instance setPlacementStatus PLACED
    incr moved
    incr balance_moves($key)
  }
  estimate_parasitics -placement
  set spread {}
  foreach group $balance_groups {
    lassign $group input out pins tree gate
    lappend spread [list [balance_mean $pins] [[$input getInst] getName] $tree [info exists balance_of([[$input getInst] getName])]]
  }
  set spread [lsort -real -index 0 $spread]
  foreach entry [concat [lrange $spread 0 2] [lrange $spread end-2 end]] {
    lassign $entry time name tree moved_group
    puts [format "flow: balance round %d: group %s of %s at %.3f ns, moved %d" $round $name $tree [expr {$time * 1e9}] $moved_group]
  }
  lassign [register_arrivals core_clk slow] mean least greatest
  note $summary [format "balance round %d: moved %d groups, %d buffers; branch %.3f ns + %.3f ns per mm; core_clk %.3f to %.3f ns at slow, skew %.3f ns" \
    $round $moved $balance_count [expr {$balance_base * 1e9}] [expr {$balance_slope * 1e9}] \
    [expr {$least * 1e9}] [expr {$greatest * 1e9}] [expr {($greatest - $least) * 1e9}]]
}
