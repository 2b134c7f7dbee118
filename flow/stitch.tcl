# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set chain_domains [concat \
  [lrepeat $scan_chains_core core_clk] [lrepeat $scan_chains_cfg cfg_clk] [lrepeat $scan_chains_hclk hclk]]

# Collect scan flops by domain
# Placement buffers the scan enables, so each flop's domain is read from its clock.
set flops [dict create core_clk {} cfg_clk {} hclk {}]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set domain [clock_source [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  dict lappend flops $domain [list $inst $x $y]
}

# Order flops in bands of ten rows, alternating direction
proc serpentine {entries} {
  set band [expr {10 * 3.78 * [[ord::get_db_block] getDefUnits]}]
  set keyed {}
  foreach entry $entries {
    lassign $entry inst x y
    set row [expr {int($y / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Spot synchronizer first stages
# A chain must not end on a first stage, whose only load must be the second stage.
proc first_stage {inst} {
  return [string match "*stage1_q*" [$inst getName]]
}

# Find the net on a pin, creating one if the pin is open
proc pin_net {iterm name} {
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create [ord::get_db_block] $name]
  }
  return [$iterm getNet]
}

# Find the output gate of each chain
set output_gates {}
foreach inst [$block getInsts] {
  if {[regexp {chain_output\\?\[(\d+)\\?\]\.output_and$} [$inst getName] -> chain]} {
    dict set output_gates $chain $inst
  }
}

# Split each domain into chains and connect them
set chain 0
foreach domain {core_clk cfg_clk hclk} {
  set ordered [serpentine [dict get $flops $domain]]
  set count [llength [lsearch -all $chain_domains $domain]]
  set length [expr {int(ceil(double([llength $ordered]) / $count))}]
  if {$length > $scan_chain_limit} {
    utl::error FLW 30 "$domain needs chains of $length flops, over the limit of $scan_chain_limit"
  }
  for {set part 0} {$part < $count} {incr part} {
    set members [lrange $ordered [expr {$part * $length}] [expr {($part + 1) * $length - 1}]]
    if {![llength $members]} {
      utl::error FLW 31 "chain $chain of $domain is empty"
    }

    # Move a first stage away from the chain end
    if {[first_stage [lindex $members end]]} {
      for {set i [expr {[llength $members] - 2}]} {$i >= 0} {incr i -1} {
        if {![first_stage [lindex $members $i]]} break
      }
      if {$i < 0} {
        utl::error FLW 32 "chain $chain holds only first stages"
      }
      set last [lindex $members end]
      lset members end [lindex $members $i]
      lset members $i $last
    }

    # Connect the chain input
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
      utl::error FLW 33 "no port scan_in\[$chain\]"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $port connect $net
    }

    # Connect each flop to the one before it
    set index 0
    foreach inst $members {
      [$inst findITerm SCD] connect $net
      set net [pin_net [$inst findITerm Q] "scan_chain_${chain}_$index"]
      incr index
    }

    # Connect the chain end to its output gate and drop the gate's tie cell
    set gate [dict get $output_gates $chain]
    set tail [$gate findITerm A]
    set tie_net [$tail getNet]
    $tail disconnect
    $tail connect $net
    if {$tie_net ne "NULL"} {
      foreach iterm [$tie_net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_tielo"} {
          odb::dbInst_destroy [$iterm getInst]
        }
      }
      odb::dbNet_destroy $tie_net
    }
    puts "flow: chain $chain on $domain has [llength $members] flops, from [[lindex $members 0] getName] to [[lindex $members end] getName]"
    incr chain
  }
}
