# Brume-CFG pin comparison

# Open both layouts
proc open_block {path} {
  if {![file exists $path]} {
    puts "pins: FAIL no layout $path"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set chip [$db getChip]
  if {$chip eq "NULL"} {
    puts "pins: FAIL $path holds no design"
    exit 1
  }
  return [$chip getBlock]
}

# Describe each signal pin
# A pin is named by its port, and described by its edge and by every shape's layer and corners in database units.
proc pin_shapes {block} {
  set die [$block getDieArea]
  set pins [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set edges {}
        if {[$box xMin] <= [$die xMin]} { lappend edges west }
        if {[$box xMax] >= [$die xMax]} { lappend edges east }
        if {[$box yMin] <= [$die yMin]} { lappend edges south }
        if {[$box yMax] >= [$die yMax]} { lappend edges north }
        lappend shapes [list [[$box getTechLayer] getName] [join $edges +] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$bpin getPlacementStatus]]
      }
    }
    dict set pins [$bterm getName] [lsort $shapes]
  }
  return $pins
}

set paths [list $::env(PINS_BASE) $::env(PINS_FINAL)]
puts "pins: comparing [lindex $paths 0] with [lindex $paths 1]"
set base_block [open_block [lindex $paths 0]]
set final_block [open_block [lindex $paths 1]]
set base [pin_shapes $base_block]
set final [pin_shapes $final_block]

# Compare die outlines
# The edge of a pin is read against its own die, so a different die fails here first.
set differences 0
set outlines [lmap block [list $base_block $final_block] {
  set die [$block getDieArea]
  list [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}]
if {[lindex $outlines 0] ne [lindex $outlines 1]} {
  puts "pins: die differs: base {[lindex $outlines 0]} final {[lindex $outlines 1]}"
  incr differences
}
foreach name [lsort [dict keys $base]] {
  if {![dict exists $final $name]} {
    puts "pins: $name is missing from the final"
    incr differences
    continue
  }
  set ours [dict get $base $name]
  set theirs [dict get $final $name]
  if {$ours ne $theirs} {
    puts "pins: $name differs: base {$ours} final {$theirs}"
    incr differences
  }
}
foreach name [lsort [dict keys $final]] {
  if {![dict exists $base $name]} {
    puts "pins: $name is missing from the base"
    incr differences
  }
}

# Report
set count [dict size $base]
if {$count == 0} {
  puts "pins: FAIL the base has no signal pins"
  exit 1
}
if {$differences} {
  puts "pins: FAIL $differences differences in $count pins"
  exit 1
}
puts "pins: PASS $count pins identical in name, layer, edge, position, shape and status"
