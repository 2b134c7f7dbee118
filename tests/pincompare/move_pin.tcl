# Moved-pin layout for the pin comparison

# Move one pin by one track along its edge
set db [odb::dbDatabase_create]
odb::read_db $db $::env(PINS_BASE)
set block [[$db getChip] getBlock]
set bterm [$block findBTerm $::env(PINS_MOVED)]
if {$bterm eq "NULL"} {
  puts "pins: no port $::env(PINS_MOVED)"
  exit 1
}
set step [expr {round(0.42 * [$block getDefUnits])}]
foreach bpin [$bterm getBPins] {
  foreach box [$bpin getBoxes] {
    set layer [$box getTechLayer]
    set corners [list [$box xMin] [expr {[$box yMin] + $step}] [$box xMax] [expr {[$box yMax] + $step}]]
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $layer {*}$corners
  }
}
odb::write_db $db $::env(PINS_FINAL)
puts "pins: wrote $::env(PINS_FINAL) with $::env(PINS_MOVED) moved up by one track"
