# Brume-CFG timing ECO

source flow/setup.tcl

set ::clock_tree_built 1
load_stage route {slow fast}

# Drop the pin-field padding from here on
# Antenna repair puts its diodes beside the gates that it protects, inside the padding, and check_placement then
# stops on the padding: on the RTL of commit 50a69d5 the route stage ended with DPL-0011 at 40 pin-field buffers
# after a detailed route of 7,475 s. The sites that the padding kept free up to the global route are left to the
# router and to the ECOs' own room-making.
set_placement_padding -instances [get_cells field_buffer*] -left 0 -right 0
set block [ord::get_db_block]
file mkdir $build/reports
set summary [open $build/reports/eco.txt w]

# Report to the summary and the log
proc note {channel text} {
  puts $channel $text
  puts "flow: $text"
}

# Read the route's parasitics at each corner's scale
# Sign-off extracts the same nominal parasitics and scales the capacitance for each corner: on commit 06e26fb its
# slow SPEF stated *C_UNIT 1.12 PF and its fast one 0.88 PF, and its setup at slow read -0.647 ns where this stage,
# on the nominal extraction, had read -0.295 ns. So the stage reads copies of the route's extraction in those units.
set spef_scale {slow 1.12 fast 0.88}
set spef_file [open $build/route.spef]
set spef_text [read $spef_file]
close $spef_file
if {[regexp -all -line {^\*C_UNIT 1 PF$} $spef_text] != 1} {
  utl::error FLW 100 "$build/route.spef does not state its capacitance unit as 1 PF on one line"
}
dict for {corner scale} $spef_scale {
  set copy [open $build/eco_$corner.spef w]
  puts -nonewline $copy [regsub -line {^\*C_UNIT 1 PF$} $spef_text "*C_UNIT $scale PF"]
  close $copy
  read_spef -corner $corner $build/eco_$corner.spef
  note $summary "read the route's extraction at $corner with capacitance scaled by $scale"
}
unset spef_text

# Report slack at both corners
proc report_slack {label} {
  global summary
  foreach corner {slow fast} {
    foreach side {max min} {
      set worst [find_timing_paths -scenes $corner -path_delay $side -group_path_count 1]
      set wns [tcl::mathfunc::min {*}[lmap path $worst {$path slack}]]
      set tns [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]
      note $summary [format "%s, %s: %s WNS %.3f ns, TNS %.3f ns" $label $corner \
        [expr {$side eq "max" ? "setup" : "hold"}] [expr {$wns * 1e9}] [expr {$tns * 1e9}]]
    }
  }
}
report_slack "route, extracted"

# Record each net's pins with their cells' masters and places
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set names {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend names [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Record each cell's master and place
proc cell_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Take the fill out and start the incremental route
remove_fillers
set pins_before [net_pins]
set masters_before [cell_masters]
global_route -start_incremental

# Keep the nets that cross an SRAM row as routed
# Signal layers cross a row of SRAMs only through the gaps between them. A net that the repairs touch is routed
# again among the fixed wires and finds its gap tracks taken: in a trial of this stage on the route of commit
# 9fa4c87, _012928_ went from 0.134 to 0.458 pF, around the row's west end, and the stage read setup -8.072 ns
# after the route where it had estimated +0.004 ns. So each net with pins on both sides of a row, within the row's
# span, is kept from buffering, and any resize of its cells is taken back after the repairs (a dont_touch cell would
# stop the buffering of its other nets, RSZ-3006), with pin swaps off. The same trial buffered the ports here, and the
# fw_data port nets went up to 0.69 pF among the east edge's fixed wires, so the ports stay as they are.
set sram_rows {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set row [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set merged {}
  foreach other $sram_rows {
    lassign $other x0 y0 x1 y1
    if {$y0 < [lindex $row 3] && [lindex $row 1] < $y1} {
      set row [list [expr {min($x0, [lindex $row 0])}] [expr {min($y0, [lindex $row 1])}] \
        [expr {max($x1, [lindex $row 2])}] [expr {max($y1, [lindex $row 3])}]]
    } else {
      lappend merged $other
    }
  }
  set sram_rows [lappend merged $row]
}
set kept_nets {}
set kept_cells [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL}} continue
  set points {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend points [list [$box xCenter] [$box yCenter]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [$box xCenter] [$box yCenter]]
  }
  if {[llength $points] < 2} continue
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set crosses 0
  foreach row $sram_rows {
    lassign $row x0 y0 x1 y1
    if {[tcl::mathfunc::min {*}$ys] < $y0 && [tcl::mathfunc::max {*}$ys] > $y1 && \
        [tcl::mathfunc::min {*}$xs] < $x1 && [tcl::mathfunc::max {*}$xs] > $x0} {
      set crosses 1
    }
  }
  if {!$crosses} continue
  lappend kept_nets [$net getName]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
      dict set kept_cells [$inst getName] 1
    }
  }
}
# Find the nets by their exact names, since names with bus brackets match no pattern of get_nets (STA-0361)
set kept_sta_nets [lmap name $kept_nets {sta::find_net $name}]
if {"NULL" in $kept_sta_nets} {
  utl::error FLW 103 "[llength [lsearch -all $kept_sta_nets NULL]] kept nets are not found by name"
}
set_dont_touch $kept_sta_nets
note $summary "kept [llength $kept_nets] nets across [llength $sram_rows] SRAM rows and their [dict size $kept_cells] cells as routed"

# Repair on the extraction
# On the route of commit 6e785cf the resizer stopped before its first move on a net whose global route reaches only
# one of its three loads (RSZ-0074), since it estimated changed nets from the saved guides. It estimates them from
# placement here, while every unchanged net keeps the extraction. On the route of commit d1cb7a3 this repair found
# 48 slew and 52 capacitance misses, inserted 52 buffers and took setup from -1.535 ns to -0.364 ns at slow. Buffer
# removal stays off, since it crashed (a segmentation fault under UnbufferMove). Hold is repaired with the test pins
# free, as in the earlier stages, so that the scan paths get hold repair too.
est::set_parasitics_src placement
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -setup -skip_gate_cloning -skip_buffer_removal -skip_pin_swap -verbose
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.05 -verbose
read_constraints func

# Repair the reset ports' paths of the shift mode
# In test mode every reset synchronizer passes its port straight to its registers, so each reset port drives its
# whole reset tree under the port's maximum delay of one core period. The functional mode holds that select. On the
# final revision's route of commit 649b9b7's RTL, which this stage repaired in the functional mode alone, sign-off
# read -0.413 ns of recovery in the shift mode (core_rst_n to 467 of 5,259 registers). With test_mode free the
# functional constraints time those paths under the same bound. A false path from test_mode itself keeps its own
# arrival out of the repair, since no mode times it: case analysis holds it in both. The false path stays for the
# rest of the stage, where case analysis holds test_mode again.
unset_case_analysis [get_ports test_mode]
set_false_path -from [get_ports test_mode]
report_slack "route, repaired, test_mode free"
repair_timing -setup -skip_gate_cloning -skip_buffer_removal -skip_pin_swap -verbose
read_constraints func
unset_dont_touch $kept_sta_nets

# Take back the resizes on the kept nets
set restored 0
foreach name [dict keys $kept_cells] {
  set inst [$block findInst $name]
  set master [dict get $masters_before $name]
  if {[[$inst getMaster] getName] ne $master} {
    $inst swapMaster [[ord::get_db] findMaster $master]
    incr restored
  }
}
note $summary "took back the resizes of $restored cells on the kept nets"

# Legalize the new and resized cells alone
# On commit 9fa4c87 the cells in the 20 um squares around each change were let move too: 19,756 cells could move,
# the changes touched 1,422 nets, and the nets routed again among the fixed wires detoured (one from 0.146 to
# 0.894 pF), so that sign-off read setup -6.162 ns where this stage had estimated +0.004 ns. Every unchanged cell
# is locked here, so that only the changed cells' own nets are routed again, and the stage reports how far the
# legalizer took each changed cell from the place that the resizer gave it.
set wanted [dict create]
foreach inst [$block getInsts] {
  if {[$inst isFixed]} continue
  set name [$inst getName]
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  } else {
    dict set wanted $name [$inst getLocation]
  }
}
note $summary "repairs added or resized [dict size $wanted] cells, legalized with every other cell locked"
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
set dbu [$block getDefUnits]
set farthest 0.0
set farthest_name ""
set far 0
dict for {name place} $wanted {
  lassign $place x0 y0
  lassign [[$block findInst $name] getLocation] x1 y1
  set move [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
  if {$move > 20.0} {
    incr far
  }
  if {$move > $farthest} {
    set farthest $move
    set farthest_name $name
  }
}
note $summary [format "legalization moved %d changed cells over 20 um, the farthest %s by %.1f um" \
  $far $farthest_name $farthest]

# Unroute every net whose pins changed or moved
set unrouted 0
dict for {name pins} [net_pins] {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} continue
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr unrouted
}
note $summary "repairs touched $unrouted nets"
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/eco_congestion.rpt

# Fill and route the touched nets
# The router also works again on every violation that the route stage left. On the route of commit b8b8ead its
# passes after the antenna repair took about two minutes each, and two of them left 5,478 violations, against
# 1,666 before the repair, so this route runs seven (iterations 0 to 6).
filler_placement $fill_cells
check_placement -verbose
detailed_route -output_drc $build/reports/eco_drc.rpt -save_guide_updates -verbose 1 -droute_end_iter 6
note $summary "detailed route left [detailed_route_num_drvs] violations"

# Repair antennas that the routes left
# On commit 06e26fb the route stage's repair left 9 nets over the ratio, up to 280.51, which the ECO's route did not
# look at. Diodes go in beside them and the router works on them and on its leftovers for ten more passes: on the
# route of commit d1cb7a3, five such passes left 156 violations, and in a trial of this stage ten left 153.
set antenna_nets [check_antennas]
note $summary "$antenna_nets nets break the antenna rules after the ECO's route"
if {![string is integer -strict $antenna_nets]} {
  utl::error FLW 101 "check_antennas returned $antenna_nets"
}
if {$antenna_nets > 0} {
  remove_fillers
  repair_antennas -ratio_margin 30 -allow_congestion
  filler_placement $fill_cells
  check_placement -verbose
  detailed_route -output_drc $build/reports/eco_drc_antenna.rpt -save_guide_updates -verbose 1 -droute_end_iter 9
  note $summary "detailed route left [detailed_route_num_drvs] violations after antenna repair"
  note $summary "[check_antennas] nets break the antenna rules after repair"
}

# Check supplies and save
global_connect
check_supply_pins
save_stage eco

# Extract the ECO's route and report its slack
# Extraction takes the router's patches out of the database, so it runs after the save. Sign-off extracts again;
# this report is the stage's own view of what its changes did.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $build/eco.spef
set spef_file [open $build/eco.spef]
set spef_text [read $spef_file]
close $spef_file
if {[regexp -all -line {^\*C_UNIT 1 PF$} $spef_text] != 1} {
  utl::error FLW 102 "$build/eco.spef does not state its capacitance unit as 1 PF on one line"
}
dict for {corner scale} $spef_scale {
  set copy [open $build/eco_$corner.spef w]
  puts -nonewline $copy [regsub -line {^\*C_UNIT 1 PF$} $spef_text "*C_UNIT $scale PF"]
  close $copy
  read_spef -corner $corner $build/eco_$corner.spef
}
unset spef_text
report_slack "ECO, extracted"
unset_case_analysis [get_ports test_mode]
report_slack "ECO, extracted, test_mode free"
read_constraints func
close $summary
