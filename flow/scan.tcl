# Scan flop swap

source flow/setup.tcl

load_stage floorplan
set block [ord::get_db_block]

# Pair flops with scan twins
set twins {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Find scan enables
set enables [scan_enables]

# Swap flops for their scan twins
# The swap rebuilds each instance under its own name, since the twins have two more pins.
set swapped [dict create core_clk 0 cfg_clk 0 hclk 0]
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $twins $master]} continue
  set name [$inst getName]
  if {[string first noscan $name] >= 0} {
    lappend kept $name
    continue
  }
  set domain [clock_source [[$inst findITerm CLK] getNet]]
  if {![dict exists $enables $domain]} {
    utl::error FLW 21 "$name is clocked by '$domain', which has no scan chains"
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $twins $master]] $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect [dict get $enables $domain]
  dict incr swapped $domain
}
dict for {domain count} $swapped {
  puts "flow: swapped $count flops of $domain"
}
puts "flow: kept [llength $kept] flops off the chains: [join $kept {, }]"

save_stage scan
