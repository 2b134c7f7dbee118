# Pin table of the routed block

set database $::env(PIN_ODB)
if {![file exists $database]} {
  puts "pins: FAIL no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set die [$block getDieArea]

# Collect signal pins with their edge and place along it
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
    puts "pins: FAIL [$bterm getName] has [llength $bpins] pins, the table takes exactly one shape each"
    exit 1
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  if {[$box xMin] == [$die xMin]} {
    set edge West
    set along [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  } elseif {[$box xMax] == [$die xMax]} {
    set edge East
    set along [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  } elseif {[$box yMax] == [$die yMax]} {
    set edge North
    set along [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  } elseif {[$box yMin] == [$die yMin]} {
    set edge South
    set along [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  } else {
    puts "pins: FAIL [$bterm getName] is on no edge of the die"
    exit 1
  }
  set direction [string map {INPUT in OUTPUT out INOUT inout} [$bterm getIoType]]
  lappend pins [list $edge $along [$bterm getName] $direction [[$box getTechLayer] getName]]
}

if {![llength $pins]} {
  puts "pins: FAIL no signal pin in $database"
  exit 1
}

# Merge neighbouring bits of one bus into a row
# Rows follow each edge in the order of the place along it, so a bus split by other pins gives a row per part.
set rows {}
foreach edge {West North East South} {
  set row {}
  foreach pin [lsort -real -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
    lassign $pin edge along name direction layer
    if {![regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
      set base $name
      set bit ""
    }
    lassign $row row_base row_first row_last row_from row_to row_direction row_layer
    if {[llength $row] && $bit ne "" && $row_last ne "" && $base eq $row_base && $direction eq $row_direction
        && $layer eq $row_layer && abs($bit - $row_last) == 1
        && ($row_first == $row_last || $bit - $row_last == ($row_last > $row_first ? 1 : -1))} {
      set row [list $base $row_first $bit $row_from $along $direction $layer]
      continue
    }
    if {[llength $row]} {
      lappend rows [list $edge {*}$row]
    }
    set row [list $base $bit $bit $along $along $direction $layer]
  }
  if {[llength $row]} {
    lappend rows [list $edge {*}$row]
  }
}

# Print the table
set rule "======  ======================  =========  ======  ==================================="
puts $rule
puts [format "%-6s  %-22s  %-9s  %-6s  %s" Edge Pins Direction Layer "Centre along the edge (um)"]
puts $rule
set count 0
foreach row $rows {
  lassign $row edge base first last from to direction layer
  if {$first eq ""} {
    set label "``$base``"
    set place [format "%.2f" $from]
    incr count
  } elseif {$first == $last} {
    set label "``$base\[$first\]``"
    set place [format "%.2f" $from]
    incr count
  } else {
    set label "``$base\[[expr {max($first, $last)}]:[expr {min($first, $last)}]\]``"
    set place [format "%.2f (bit %d) to %.2f (bit %d)" $from $first $to $last]
    incr count [expr {abs($last - $first) + 1}]
  }
  puts [format "%-6s  %-22s  %-9s  %-6s  %s" $edge $label $direction $layer $place]
}
puts $rule
puts ""

# Print the supply straps
# Straps whose ends lie within 10 um of each other share a row.
set rule "=======  =========  ======  ==========  ====================  ===================="
puts $rule
puts [format "%-7s  %-9s  %-6s  %-10s  %-20s  %s" Supply Layer Straps "Pitch (um)" "Centre x (um)" "Span y (um)"]
puts $rule
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    puts "pins: FAIL no supply pin $name"
    exit 1
  }
  set spans [dict create]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set span [list [[$box getTechLayer] getName] [expr {round([$box yMin] / $dbu / 10)}] \
        [expr {round([$box yMax] / $dbu / 10)}]]
      dict lappend spans $span [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {[$box yMin] / $dbu}] [expr {[$box yMax] / $dbu}]]
    }
  }
  if {![dict size $spans]} {
    puts "pins: FAIL supply pin $name has no shape"
    exit 1
  }
  dict for {span straps} $spans {
    set layer [lindex $span 0]
    set centres [lsort -real [lmap strap $straps {lindex $strap 0}]]
    set extent [format "%.2f to %.2f" [tcl::mathfunc::min {*}[lmap strap $straps {lindex $strap 1}]] \
      [tcl::mathfunc::max {*}[lmap strap $straps {lindex $strap 2}]]]
    set pitch [expr {([lindex $centres end] - [lindex $centres 0]) / max(1, [llength $centres] - 1)}]
    puts [format "%-7s  %-9s  %-6d  %-10.2f  %-20s  %s" "``$name``" $layer [llength $centres] $pitch \
      [format "%.2f to %.2f" [lindex $centres 0] [lindex $centres end]] $extent]
  }
}
puts $rule
puts "pins: $count signal pins in [llength $rows] rows, from $database"
