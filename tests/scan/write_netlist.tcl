# Netlist from a database

set odb $::env(SCAN_ODB)
set netlist $::env(SCAN_NETLIST)
read_db $odb

# Leave out the cells without logic
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {fill|tap|antenna|decap} $master] && $master ni $physical} {
    lappend physical $master
  }
}
puts "scan: leaving out [llength $physical] masters: [join $physical {, }]"

write_verilog -remove_cells $physical $netlist
puts "scan: wrote $netlist from $odb"
