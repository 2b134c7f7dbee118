# Floorplan and scan check

source flow/setup.tcl

set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build/place.odb"}]
set stat_file [expr {[info exists ::env(CHECK_STAT)] ? $::env(CHECK_STAT) : "$build/synth/stat_$::env(NUM_ENGINES).txt"}]
puts "check: reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set failures 0

# Set the revision's bounds
# Both revisions are placed, so each region is measured as placed against the specification's bound of 78%, the
# densest region of the final revision's first global route with no overflow. The final revision's utilization is
# held to the specification's start of 54%.
set region_density_limit 0.78
set revision [expr {[info exists ::env(CHECK_REVISION)] ? $::env(CHECK_REVISION) : "base"}]
switch $revision {
  base {}
  final {
    set utilization_max 0.54
  }
  default {
    puts "check: FAIL unknown revision $revision"
    exit 1
  }
}
puts "check: $revision revision, utilization [expr {100 * $utilization_min}] to [expr {100 * $utilization_max}]%, regions up to [expr {100 * $region_density_limit}]%"

# Read open items
# A failing item whose key has a row in signoff/pending is printed and counted as pending, not as a failure. Keys
# with a colon are the sign-off command's and are left to it.
set pending_file [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : "signoff/pending"}]
set pending {}
if {[file exists $pending_file]} {
  set file [open $pending_file]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*(#.*)?$} $line]} continue
    if {![regexp {^(\S+)\s+(\S.*)$} $line -> key reason]} {
      incr failures
      puts "check: FAIL $pending_file has a row without a reason: $line"
      continue
    }
    if {[string first : $key] < 0} {
      dict set pending $key $reason
    }
  }
  close $file
}
puts "check: [dict size $pending] rows of $pending_file are the project's own"
set passed_keys {}
set failed_keys {}

# Report an item
# An empty key marks a failure that no row can hold open, such as a missing input.
proc fail {key text} {
  global failures pending failed_keys
  dict set failed_keys $key 1
  if {$key ne "" && [dict exists $pending $key]} {
    puts "check: PEND $text ($key is pending: [dict get $pending $key])"
  } else {
    incr failures
    puts "check: FAIL $text"
  }
}

proc pass {key text} {
  global passed_keys
  dict set passed_keys $key 1
  puts "check: ok   $text"
}

proc um {value} {
  global dbu
  return [expr {$value / $dbu}]
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set ratio [expr {double([$die dx]) / [$die dy]}]
if {abs([um [$die dx]] - $die_width) > 0.01 || abs([um [$die dy]] - $die_height) > 0.01} {
  fail brume_die "die is [um [$die dx]] x [um [$die dy]] um, the settings give $die_width x $die_height"
} elseif {abs($ratio - 1.5) > 0.005} {
  fail brume_die "die ratio is [format %.4f $ratio], not 3:2"
} else {
  pass brume_die "die [um [$die dx]] x [um [$die dy]] um, ratio [format %.4f $ratio]"
}
set insets [list [um [$core xMin]] [um [$core yMin]] [um [expr {[$die xMax] - [$core xMax]}]] [um [expr {[$die yMax] - [$core yMax]}]]]
if {[tcl::mathfunc::min {*}$insets] < 17.0} {
  fail brume_core_inset "core inset [join $insets {, }] um is under 17 um on some side"
} else {
  pass brume_core_inset "core inset [join $insets {, }] um"
}

# Utilization of the synthesized netlist
# Buffers from synthesis are removed at the floorplan, so they are left out of the count.
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
  }
}
set keepout_area [expr {($keepout_width - [um [$core xMin]]) * ($keepout_height - [um [$core yMin]])}]
set free_area [expr {$core_area - $macro_area - $keepout_area}]
if {![file exists $stat_file]} {
  fail {} "synthesis statistics $stat_file are missing"
} else {
  set synth_area 0.0
  set stat [open $stat_file]
  foreach line [split [read $stat] "\n"] {
    if {![regexp {^\s+(\d+)\s+\S+\s+(sg13g2_\w+)\s*$} $line -> count cell]} continue
    if {[string match sg13g2_buf_* $cell]} continue
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
      fail {} "synthesized cell $cell is not in the LEF"
      continue
    }
    set synth_area [expr {$synth_area + $count * [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  close $stat
  set utilization [expr {$synth_area / $free_area}]
  set text [format "synthesized cell area %.0f um2 over %.0f um2 free, utilization %.1f%%" $synth_area $free_area [expr {100 * $utilization}]]
  if {$utilization < $utilization_min || $utilization > $utilization_max} {
    fail brume_utilization "$text, outside [expr {100 * $utilization_min}] to [expr {100 * $utilization_max}]%"
  } else {
    pass brume_utilization $text
  }
}

# Density by region
set dense {}
set densities {}
foreach {name density} [region_densities] {
  lappend densities [format "%s %.1f%%" $name [expr {100 * $density}]]
  if {$density > $region_density_limit} {
    lappend dense [format "%s %.1f%%" $name [expr {100 * $density}]]
  }
}
puts "check: regions [join $densities {, }]"
if {[llength $dense]} {
  fail brume_region_density "regions over [expr {100 * $region_density_limit}]%: [join $dense {, }]"
} else {
  pass brume_region_density "every region under [expr {100 * $region_density_limit}]%"
}

# Keep-out
set keepout [list 0 0 [expr {round($keepout_width * $dbu)}] [expr {round($keepout_height * $dbu)}]]
set inside {}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] {*}$keepout]} {
    lappend inside [$inst getName]
  }
}
if {[llength $inside]} {
  fail brume_keepout_cells "[llength $inside] instances lie in the keep-out, first [lindex $inside 0]"
} else {
  pass brume_keepout_cells "no instance in the keep-out"
}
set covered 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [lindex $keepout 2] && [$box yMax] >= [lindex $keepout 3]} {
    set covered 1
  }
}
if {$covered} {
  pass brume_keepout_cells "placement blockage covers the keep-out"
} else {
  fail brume_keepout_cells "no placement blockage covers the keep-out"
}
set open_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set found 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer && [$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [lindex $keepout 2] && [$box yMax] >= [lindex $keepout 3]} {
      set found 1
    }
  }
  if {!$found} {
    lappend open_layers [$layer getName]
  }
}
if {[llength $open_layers]} {
  fail brume_keepout_routing "keep-out is open on [join $open_layers {, }]"
} else {
  pass brume_keepout_routing "keep-out is obstructed on every routing layer"
}
set shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[overlaps $box {*}$keepout]} {
        incr shapes
      }
    }
  }
}
if {$shapes} {
  fail brume_keepout_straps "$shapes straps reach into the keep-out"
} else {
  pass brume_keepout_straps "no strap in the keep-out"
}

# Pin sides
proc pin_box {bterm} {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
    }
  }
  return {}
}

proc pin_side {box} {
  global die
  lassign $box x0 y0 x1 y1
  if {$x0 <= [$die xMin]} { return west }
  if {$x1 >= [$die xMax]} { return east }
  if {$y1 >= [$die yMax]} { return north }
  if {$y0 <= [$die yMin]} { return south }
  return inside
}

set expected_sides {
  cfg_* west fuse_* west fw_* east zeroize_req east
  hclk north hresetn north hsel north haddr* north htrans* north hwrite north hsize* north hwdata* north
  hready north hreadyout north hresp north hrdata* north
  core_clk north core_rst_n north test_mode north scan_en north scan_in* north scan_out* north
}
set wrong {}
set ahb_x {}
set test_x {}
set pin_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [pin_box $bterm]
  if {$box eq ""} {
    lappend wrong "$name has no pin"
    continue
  }
  dict set pin_layers [lindex $box 4] 1
  set side [pin_side $box]
  set want ""
  foreach {pattern edge} $expected_sides {
    if {[string match $pattern $name]} {
      set want $edge
      break
    }
  }
  set centre_x [um [expr {([lindex $box 0] + [lindex $box 2]) / 2}]]
  set centre_y [um [expr {([lindex $box 1] + [lindex $box 3]) / 2}]]
  if {$want eq ""} {
    lappend wrong "$name has no planned side"
  } elseif {$side ne $want} {
    lappend wrong "$name is on the $side edge, planned $want"
  }
  if {[string match fuse_* $name] && ($centre_y < $keepout_height || $centre_y > $keepout_height + 60)} {
    lappend wrong "$name at y $centre_y um is not directly above the keep-out"
  }
  if {[regexp {^h} $name]} {
    lappend ahb_x $centre_x
    if {$centre_x > $die_width / 2} {
      lappend wrong "$name at x $centre_x um is not in the west half"
    }
  }
  if {[regexp {^(test_mode|scan_)} $name]} {
    lappend test_x $centre_x
  }
  if {$name in {core_clk core_rst_n} && abs($centre_x - $die_width / 2) > 0.05 * $die_width} {
    lappend wrong "$name at x $centre_x um is not at the north centre"
  }
}
if {[llength $test_x] && [llength $ahb_x] && [tcl::mathfunc::max {*}$test_x] >= [tcl::mathfunc::min {*}$ahb_x]} {
  lappend wrong "test pins are not all west of the AHB pins"
}
if {[llength $wrong]} {
  fail brume_pin_sides "[llength $wrong] pins are misplaced: [join [lrange $wrong 0 4] {; }]"
} else {
  pass brume_pin_sides "[llength [$block getBTerms]] ports on their planned sides"
}

# Routing layers
set allowed [lrange {Metal1 Metal2 Metal3 Metal4 Metal5} \
  [lsearch {Metal1 Metal2 Metal3 Metal4 Metal5} $signal_layer_min] [lsearch {Metal1 Metal2 Metal3 Metal4 Metal5} $signal_layer_max]]
if {$signal_layer_max ne "Metal5" || ![llength $allowed]} {
  fail brume_signal_layers "signal layers are set to $signal_layer_min to $signal_layer_max, not within Metal1 to Metal5"
} else {
  pass brume_signal_layers "signal layers $signal_layer_min to $signal_layer_max"
}
set clock_layers [lrange {Metal1 Metal2 Metal3 Metal4 Metal5} \
  [lsearch {Metal1 Metal2 Metal3 Metal4 Metal5} $clock_layer_min] [lsearch {Metal1 Metal2 Metal3 Metal4 Metal5} $clock_layer_max]]
if {$clock_layer_min ni $allowed || $clock_layer_max ni $allowed || ![llength $clock_layers]} {
  fail brume_signal_layers "clock layers are set to $clock_layer_min to $clock_layer_max, not within the signal layers"
} else {
  pass brume_signal_layers "clock layers $clock_layer_min to $clock_layer_max"
}
foreach {layer adjustment} $route_adjustments {
  if {$layer ni $allowed} {
    fail brume_signal_layers "route adjustment on $layer, outside the signal layers"
  }
}
foreach layer [dict keys $pin_layers] {
  if {$layer ni $allowed} {
    fail brume_signal_layers "signal pins on $layer"
  }
}
set top_metal2 0
set supply_pin_layers {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
        incr top_metal2
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      dict set supply_pin_layers [[$box getTechLayer] getName] 1
    }
  }
}
if {$top_metal2} {
  fail brume_supply_layers "$top_metal2 supply shapes on TopMetal2"
} else {
  pass brume_supply_layers "nothing on TopMetal2"
}
if {[dict keys $supply_pin_layers] ne "TopMetal1"} {
  fail brume_supply_layers "supply pins on [join [dict keys $supply_pin_layers] {, }], planned TopMetal1 alone"
} else {
  pass brume_supply_layers "supply pins on TopMetal1"
}

# Staging bank
# Rows 1 and 3 are mirrored so that their pins, on the master's lower edge, face up into channels A and B.
# Channel A serves the low halves of all slots and channel B the high halves.
proc boxes_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      set box [$inst getBBox]
      lappend found [list [$inst getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$inst getPlacementStatus]]
    }
  }
  return $found
}
set grid [expr {[[ord::get_db_tech] getManufacturingGrid] / $dbu}]
set bank [lsort -real -index 3 [lsort -real -index 2 [boxes_of $staging_macro]]]
if {[llength $bank] != 8} {
  fail brume_staging_bank "[llength $bank] staging SRAMs, planned 8"
} else {
  set columns [lsort -real -unique [lmap entry $bank {lindex $entry 2}]]
  set rows [lsort -real -unique [lmap entry $bank {lindex $entry 3}]]
  if {[llength $columns] != 2 || [llength $rows] != 4} {
    fail brume_staging_bank "staging SRAMs form [llength $columns] columns and [llength $rows] rows, planned 2 and 4"
  } else {
    set problems {}
    foreach entry $bank {
      lassign $entry name orient x0 y0 x1 y1 status
      set row [lsearch -real $rows $y0]
      set want [lindex {MX R0 MX R0} $row]
      if {$orient ne $want} {
        lappend problems "$name in row [expr {$row + 1}] is $orient, planned $want"
      }
      set want_half [expr {$row < 2 ? "low" : "high"}]
      if {![string match "*.$want_half.*" $name]} {
        lappend problems "$name in row [expr {$row + 1}], planned for the $want_half halves"
      }
      if {$status ne "FIRM"} {
        lappend problems "$name is $status"
      }
      foreach value [list $x0 $y0] {
        if {abs($value / $grid - round($value / $grid)) > 1e-6} {
          lappend problems "$name is off the manufacturing grid"
        }
      }
    }
    set width [expr {[lindex $bank 0 4] - [lindex $bank 0 2]}]
    set height [expr {[lindex $bank 0 5] - [lindex $bank 0 3]}]
    set gap [expr {[lindex $columns 1] - [lindex $columns 0] - $width}]
    set east [expr {[um [$core xMax]] - [lindex $columns 1] - $width}]
    set channel_a [expr {[lindex $rows 1] - [lindex $rows 0] - $height}]
    set back [expr {[lindex $rows 2] - [lindex $rows 1] - $height}]
    set channel_b [expr {[lindex $rows 3] - [lindex $rows 2] - $height}]
    if {$gap < 20 || $gap > 40} { lappend problems "column gap $gap um, planned 20 to 40" }
    if {$east < 40 || $east > 80} { lappend problems "east column $east um, planned about 60" }
    if {$channel_a < 40 || $channel_a > 80} { lappend problems "channel A $channel_a um, planned about 60" }
    if {$channel_b < 40 || $channel_b > 80} { lappend problems "channel B $channel_b um, planned about 60" }
    if {$back < 0 || $back > 10} { lappend problems "rows 2 and 3 stand $back um apart, planned back to back" }
    if {[lindex $rows 0] > [um [$core yMin]] + 1 || [lindex $columns 1] + $width < [um [$core xMax]] / 2} {
      lappend problems "bank is not in the south-east"
    }
    if {[llength $problems]} {
      fail brume_staging_bank "staging bank: [join [lrange $problems 0 4] {; }]"
    } else {
      pass brume_staging_bank [format "staging bank of 2 x 4, gap %.2f, east column %.2f, channels %.2f and %.2f, back gap %.2f um" \
        $gap $east $channel_a $channel_b $back]
    }
  }
}

# Frame-address block
set block_entries [lsort -real -index 3 [lsort -real -index 2 [boxes_of $address_macro]]]
if {[llength $block_entries] != 4} {
  fail brume_address_block "[llength $block_entries] frame-address SRAMs, planned 4"
} else {
  set rows [lsort -real -unique [lmap entry $block_entries {lindex $entry 3}]]
  set problems {}
  if {[llength $rows] != 2} {
    lappend problems "[llength $rows] rows, planned 2"
  } else {
    foreach entry $block_entries {
      lassign $entry name orient x0 y0 x1 y1 status
      set want [expr {$y0 == [lindex $rows 0] ? "MX" : "R0"}]
      if {$orient ne $want} {
        lappend problems "$name is $orient, planned $want so that its pins face the channel"
      }
      if {$status ne "FIRM"} {
        lappend problems "$name is $status"
      }
      if {$x0 < $die_width / 2 || $y0 < $die_height / 2} {
        lappend problems "$name is not in the north-east"
      }
    }
  }
  if {[llength $problems]} {
    fail brume_address_block "frame-address block: [join [lrange $problems 0 4] {; }]"
  } else {
    pass brume_address_block "frame-address block of 2 x 2 in the north-east, pins facing its channel"
  }
}

# Scan chains
# Repair buffers the chain links, so each link is followed through buffers.
proc loads_through_buffers {net} {
  set loads {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm X] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

set chain_domains [concat [lrepeat $scan_chains_core core_clk] [lrepeat $scan_chains_cfg cfg_clk] [lrepeat $scan_chains_hclk hclk]]
set enables [scan_enables]
set on_chain {}
set output_gates {}
foreach inst [$block getInsts] {
  if {[regexp {chain_output\\?\[(\d+)\\?\]\.output_and$} [$inst getName] -> chain]} {
    dict set output_gates $chain $inst
  }
}
for {set chain 0} {$chain < [llength $chain_domains]} {incr chain} {
  set domain [lindex $chain_domains $chain]
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set length 0
  set last ""
  set problem ""
  while {$problem eq ""} {
    if {$net eq "NULL"} {
      set problem "is open after $length flops"
      break
    }
    set next ""
    set gate 0
    foreach iterm [loads_through_buffers $net] {
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        if {$next ne ""} {
          set problem "forks after $length flops"
        }
        set next [$iterm getInst]
      } elseif {$pin eq "A" && [dict exists $output_gates $chain] && [$iterm getInst] eq [dict get $output_gates $chain]} {
        set gate 1
      }
    }
    if {$gate && $next eq ""} break
    if {$next eq ""} {
      set problem "ends after $length flops without reaching its output gate"
      break
    }
    if {[dict exists $on_chain [$next getName]]} {
      set problem "meets [$next getName] a second time"
      break
    }
    dict set on_chain [$next getName] $chain
    incr length
    set last $next
    if {[unbuffered_net [[$next findITerm SCE] getNet]] ne [dict get $enables $domain]} {
      set problem "holds [$next getName], which has another domain's scan enable"
    } elseif {[clock_source [[$next findITerm CLK] getNet]] ne $domain} {
      set problem "holds [$next getName], which is not clocked by $domain"
    }
    set net [[$next findITerm Q] getNet]
  }
  if {$problem eq "" && $length > $scan_chain_limit} {
    set problem "has $length flops, over $scan_chain_limit"
  }
  if {$problem eq "" && $last ne "" && [string match "*stage1_q*" [$last getName]]} {
    set problem "ends on the synchronizer first stage [$last getName]"
  }
  if {$problem eq "" && $length == 0} {
    set problem "is empty"
  }
  if {$problem ne ""} {
    fail brume_scan_chains "chain $chain on $domain $problem"
  } else {
    pass brume_scan_chains "chain $chain on $domain: $length flops"
  }
}
set plain {}
set missed {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_sdf} $master] && ![dict exists $on_chain [$inst getName]]} {
    lappend missed [$inst getName]
  }
  if {[regexp {^sg13g2_df} $master] && [string first noscan [$inst getName]] < 0} {
    lappend plain [$inst getName]
  }
}
if {[llength $missed]} {
  fail brume_scan_chains "[llength $missed] scan flops are on no chain, first [lindex $missed 0]"
} else {
  pass brume_scan_chains "every scan flop is on a chain"
}
if {[llength $plain]} {
  fail brume_scan_flops "[llength $plain] flops without noscan in their names have no scan, first [lindex $plain 0]"
} else {
  pass brume_scan_flops "every flop without noscan in its name is a scan flop"
}

# Registers that the RTL keeps off the chains
set expected {}
foreach source [glob rtl/*.sv] {
  set file [open $source]
  foreach name [regexp -all -inline {\m\w+_noscan(?=\s*<=)} [read $file]] {
    dict set expected $name 1
  }
  close $file
}
foreach name [dict keys $expected] {
  set found 0
  foreach inst [$block getInsts] {
    if {[string first $name [$inst getName]] >= 0 && [regexp {^sg13g2_df} [[$inst getMaster] getName]]} {
      set found 1
    }
  }
  if {$found} {
    pass brume_noscan "$name is kept off the chains"
  } else {
    fail brume_noscan "$name has no plain flop of that name, so synthesis renamed it or scan took it"
  }
}

# Pending rows of items that pass
dict for {key reason} $pending {
  if {[dict exists $passed_keys $key] && ![dict exists $failed_keys $key]} {
    fail {} "$key stands in $pending_file, but every item under it passes, so the row must go"
  }
}

# Verdict
set held 0
foreach key [dict keys $failed_keys] {
  if {[dict exists $pending $key]} {
    incr held
  }
}
if {$failures} {
  puts "check: $failures checks failed, $held items pending"
  exit 1
}
if {$held} {
  puts "check: every floorplan and scan check passed but $held pending items"
} else {
  puts "check: every floorplan and scan check passed"
}
