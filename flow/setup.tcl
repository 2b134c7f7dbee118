# Flow setup

source flow/config.tcl

set build $::env(FLOW_BUILD)

# Read technology and cells
proc read_physical {} {
  global tech_lef cell_lef macro_lefs
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
}

# Read timing views of one corner or several
proc read_timing {corners} {
  global kit_ref design_macros corner_cells corner_macros
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set files [list $kit_ref/sg13g2_stdcell/lib/[dict get $corner_cells $corner].lib]
    foreach macro $design_macros {
      lappend files $kit_ref/sg13g2_sram/lib/${macro}_[dict get $corner_macros $corner].lib
    }
    foreach file $files {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $file
      } else {
        read_liberty $file
      }
    }
  }
}

# Read the SDC and stop on any object that it names and the design lacks
proc read_constraints {mode} {
  set sdc_file constraints/brume_$mode.sdc
  utl::teeStringBegin
  read_sdc $sdc_file
  set messages [utl::teeStringEnd]
  set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $messages]
  if {[llength $warnings]} {
    utl::error FLW 1 "$sdc_file in mode $mode: [llength $warnings] warnings, first: [lindex $warnings 0]"
  }
  puts "flow: read $sdc_file in mode $mode"
}

# Stop on unconstrained endpoints, unclocked registers and the rest of check_setup
proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose
  set report [string trim [utl::teeStringEnd]]
  if {$report ne ""} {
    utl::error FLW 2 "check_setup is not clean"
  }
  puts "flow: check_setup is clean"
}

# Set wire parasitics and routing layers
proc set_parasitics_and_layers {} {
  global signal_layer_min signal_layer_max clock_layer_min clock_layer_max
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

  # Correct the layer capacitances to the extraction
  # The kit platform's figures are low, most of all on Metal5, the only layer over the SRAMs: a fit of the
  # extracted capacitance of the routed clock nets of commit 4404b2b to their length on each layer gave 0.165,
  # 0.225, 0.187 and 0.205 fF/um on Metal2 to Metal5, against 0.169, 0.183, 0.166 and 0.086. On the route of
  # commit c850072 these figures give 894 pF for the whole design's wire, where the extraction gives 890 pF and
  # the platform's figures 709 pF, that is 0.197 fF/um on average, which the placement estimate takes for signal
  # and clock wires alike. The resistances stay the platform's.
  set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 1.65E-04
  set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 2.25E-04
  set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 1.87E-04
  set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 2.05E-04
  set_wire_rc -signal -resistance 2.07259E-03 -capacitance 1.97E-04
  set_wire_rc -clock -resistance 2.48603E-03 -capacitance 1.97E-04
  set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
}

# Load a stage's database with its timing
proc load_stage {stage {corners slow} {mode func}} {
  global build
  read_db $build/$stage.odb
  read_timing $corners
  read_constraints $mode
  set_parasitics_and_layers
  pad_pin_fields
}

# Keep free sites beside each pin-field buffer
# Padding is not saved in the database, so every stage sets it again after loading.
proc pad_pin_fields {} {
  global field_padding
  set buffers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match field_buffer* [$inst getName]]} {
      lappend buffers [$inst getName]
    }
  }
  if {[llength $buffers]} {
    set_placement_padding -instances [get_cells $buffers] -left $field_padding -right $field_padding
  }
  puts "flow: padded [llength $buffers] pin-field buffers by $field_padding sites on each side"
}

# Buffer the SRAM pin fields of nets from far drivers
proc buffer_pin_fields {reach} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set standoff [expr {round(3.0 * $dbu)}]

  # Collect each net's SRAM input pins with the place just outside the macro edge
  set fields [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[string match *CLK* [[$iterm getMTerm] getName]]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set pin [$iterm getBBox]
      set x [$pin xCenter]
      set y [$pin yCenter]
      if {$y - [$box yMin] < [$box yMax] - $y} {
        set y [expr {[$box yMin] - $standoff}]
      } else {
        set y [expr {[$box yMax] + $standoff}]
      }
      dict lappend fields [$net getName] [list $iterm $x $y]
    }
  }

  set inserted 0
  set skipped_ties 0
  set lengths {}
  dict for {name pins} $fields {
    set net [$block findNet $name]

    # Find the driver
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [list [[$iterm getBBox] xCenter] [[$iterm getBBox] yCenter]]
        set master [[[$iterm getInst] getMaster] getName]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set driver [list [[$bterm getBBox] xCenter] [[$bterm getBBox] yCenter]]
        set master port
      }
    }
    if {$driver eq ""} continue
    if {[string match sg13g2_tie* $master]} {
      incr skipped_ties
      continue
    }
    lassign $driver driver_x driver_y

    # Group the pins by field
    set groups {}
    foreach pin [lsort -integer -index 1 $pins] {
      lassign $pin iterm x y
      set placed 0
      for {set i 0} {$i < [llength $groups]} {incr i} {
        lassign [lindex $groups $i 0] first_iterm first_x first_y
        if {abs($x - $first_x) + abs($y - $first_y) <= $reach * $dbu} {
          lset groups $i [concat [lindex $groups $i] [list $pin]]
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend groups [list $pin]
      }
    }

    # Buffer each far group at its centre
    foreach group $groups {
      set center_x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap pin $group {lindex $pin 1}]]] / [llength $group])}]
      set center_y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap pin $group {lindex $pin 2}]]] / [llength $group])}]
      set distance [expr {(abs($center_x - $driver_x) + abs($center_y - $driver_y)) / double($dbu)}]
      if {$distance <= $reach} continue
      set loads {}
      foreach pin $group {
        set iterm [lindex $pin 0]
        lappend loads [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
      set place [list [expr {$center_x / double($dbu)}] [expr {$center_y / double($dbu)}]]
      if {[llength $loads] > 1} {
        insert_buffer -net [sta::find_net $name] -load_pins $loads -buffer_cell sg13g2_buf_2 -location $place \
          -buffer_name field_buffer -net_name field_net
      } else {
        insert_buffer -load_pins $loads -buffer_cell sg13g2_buf_2 -location $place -buffer_name field_buffer \
          -net_name field_net
      }
      lappend lengths $distance
      incr inserted
    }
  }
  if {!$inserted} {
    utl::error FLW 93 "no SRAM pin field was far from its driver"
  }
  set lengths [lsort -real -decreasing $lengths]
  puts [format "flow: buffered %d SRAM pin fields of %d nets (%d tied nets left), driver distance %.0f um at most, %.0f um median" \
    $inserted [dict size $fields] $skipped_ties [lindex $lengths 0] [lindex $lengths [expr {[llength $lengths] / 2}]]]
}

# Write a stage's database
proc save_stage {stage} {
  global build
  write_db $build/$stage.odb
  puts "flow: wrote $build/$stage.odb"
}

# Stop on a supply pin that is on no supply net
proc check_supply_pins {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        incr open
      }
    }
  }
  if {$open} {
    utl::error FLW 3 "$open supply pins are on no net"
  }
  puts "flow: every supply pin is connected"
}

# Stop on an illegal placement or a macro that overlaps another
proc check_macros {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set grid [[ord::get_db_tech] getManufacturingGrid]
  foreach macro $macros {
    set box [$macro getBBox]
    foreach value [list [$box xMin] [$box yMin]] {
      if {$value % $grid} {
        utl::error FLW 4 "[$macro getName] is off the manufacturing grid"
      }
    }
    if {[$macro getPlacementStatus] ne "FIRM"} {
      utl::error FLW 5 "[$macro getName] is not fixed"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set box [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set other [[lindex $macros $j] getBBox]
      if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
        utl::error FLW 6 "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  puts "flow: [llength $macros] macros are on the grid, fixed and apart"
}

# Find the net of a kept scan enable gate
proc enable_net {driver_suffix} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "*$driver_suffix" [$inst getName]]} {
      return [[$inst findITerm X] getNet]
    }
  }
  utl::error FLW 7 "no scan enable driver *$driver_suffix"
}

# List scan enables by domain
proc scan_enables {} {
  return [dict create \
    core_clk [enable_net scan_enable_core_and] \
    cfg_clk [enable_net scan_enable_cfg_and] \
    hclk [enable_net scan_enable_hclk_and]]
}

# Find the net that drives a net through buffers
proc unbuffered_net {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# Find the port that clocks a net, through buffers, inverters and clock gates
proc clock_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Find the bounding box of the macros whose names match
proc macro_box {pattern} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      lappend boxes [$inst getBBox]
    }
  }
  if {![llength $boxes]} {
    utl::error FLW 8 "no macro matches $pattern"
  }
  return [list \
    [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] \
    [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]]
}

# Measure the overlap of two boxes
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
  return [expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}]
}

# Measure region densities
# Each region holds the cells whose centres fall in it, over its row area.
proc region_densities {} {
  global keepout_width keepout_height
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set core [$block getCoreArea]
  lassign [macro_box {slot\\?\[0\\?\]\.low\.}] row1_x0 row1_y0 row1_x1 row1_y1
  lassign [macro_box {slot\\?\[1\\?\]\.low\.}] row2_x0 row2_y0 row2_x1 row2_y1
  lassign [macro_box {slot\\?\[0\\?\]\.high\.}] row3_x0 row3_y0 row3_x1 row3_y1
  lassign [macro_box {slot\\?\[1\\?\]\.high\.}] row4_x0 row4_y0 row4_x1 row4_y1
  lassign [macro_box {slot\\?\[3\\?\]\.high\.}] east_x0 east_y0 east_x1 east_y1
  lassign [macro_box {\.frame_address\.}] address_x0 address_y0 address_x1 address_y1
  set address_middle [expr {($address_y0 + $address_y1) / 2}]
  set regions [list \
    "west column" [list [$core xMin] [$core yMin] $row1_x0 $row4_y1] \
    "channel A" [list $row1_x0 $row1_y1 $east_x1 $row2_y0] \
    "channel B" [list $row3_x0 $row3_y1 $east_x1 $row4_y0] \
    "east column" [list $east_x1 [$core yMin] [$core xMax] $row4_y1] \
    "north band" [list [$core xMin] $row4_y1 $address_x0 [$core yMax]] \
    "band under the address block" [list $address_x0 $row4_y1 [$core xMax] $address_y0] \
    "address channel" [list $address_x0 [expr {$address_middle - 25 * $dbu}] [$core xMax] [expr {$address_middle + 25 * $dbu}]]]

  # Sum row area in each region, leaving out the rows under the keep-out
  set keepout [list 0 0 [expr {round($keepout_width * $dbu)}] [expr {round($keepout_height * $dbu)}]]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set row_area {}
  set used_area {}
  foreach {name box} $regions {
    set total 0.0
    foreach row $rows {
      set total [expr {$total + [overlap $row $box]}]
      lassign $row x0 y0 x1 y1
      lassign $box bx0 by0 bx1 by1
      set clipped [list [expr {max($x0, $bx0)}] [expr {max($y0, $by0)}] [expr {min($x1, $bx1)}] [expr {min($y1, $by1)}]]
      set total [expr {$total - [overlap $clipped $keepout]}]
    }
    dict set row_area $name $total
    dict set used_area $name 0.0
  }

  # Sum cell area by centre
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach {name region} $regions {
      lassign $region x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        dict set used_area $name [expr {[dict get $used_area $name] + double([$master getWidth]) * [$master getHeight]}]
        break
      }
    }
  }

  set densities {}
  foreach {name region} $regions {
    set area [dict get $row_area $name]
    lappend densities $name [expr {$area > 0 ? [dict get $used_area $name] / $area : 0.0}]
  }
  return $densities
}
