# Brume-CFG clock trim and sizing ECO

source flow/setup.tcl
source flow/clock.tcl

set ::clock_tree_built 1
load_stage eco_route {slow fast}

# Drop the pin-field padding from here on
# Antenna repair puts its diodes beside the gates that it protects, inside the padding, and check_placement then
# stops on the padding: on the RTL of commit 50a69d5 the route stage ended with DPL-0011 at 40 pin-field buffers
# after a detailed route of 7,475 s. The sites that the padding kept free up to the global route are left to the
# router and to the ECOs' own room-making.
set_placement_padding -instances [get_cells field_buffer*] -left 0 -right 0
set block [ord::get_db_block]
set dbu [$block getDefUnits]
file mkdir $build/reports
set summary [open $build/reports/eco_trim.txt w]

# Report to the summary and the log
proc note {text} {
  global summary
  puts $summary $text
  puts "flow: $text"
}

# Read an extraction at each corner's scale
# Sign-off scales the nominal capacitance by 1.12 at slow and 0.88 at fast, as the ECO does.
proc read_scaled_spef {spef} {
  global build
  set file [open $spef]
  set text [read $file]
  close $file
  if {[regexp -all -line {^\*C_UNIT 1 PF$} $text] != 1} {
    utl::error FLW 120 "$spef does not state its capacitance unit as 1 PF on one line"
  }
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set copy [open $build/eco_trim_$corner.spef w]
    puts -nonewline $copy [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
    close $copy
    read_spef -corner $corner $build/eco_trim_$corner.spef
  }
}
read_scaled_spef $build/eco_route.spef

# Report slack at both corners
proc report_slack {label} {
  foreach corner {slow fast} {
    foreach side {max min} {
      set worst [find_timing_paths -scenes $corner -path_delay $side -group_path_count 1]
      set wns [tcl::mathfunc::min {*}[lmap path $worst {$path slack}]]
      set tns [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]
      note [format "%s, %s: %s WNS %.3f ns, TNS %.3f ns" $label $corner \
        [expr {$side eq "max" ? "setup" : "hold"}] [expr {$wns * 1e9}] [expr {$tns * 1e9}]]
    }
  }
}
report_slack "ECO route, extracted"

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

# Record each cell's master
proc cell_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Record the nets, masters and places as routed
set pins_before [net_pins]
set masters_before [cell_masters]
set places_before [dict create]
foreach inst [$block getInsts] {
  dict set places_before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}

# Find each register's tap
# A tap is the clock_tap buffer that the clock tree stage put at the head of each local tree.
proc register_tap {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver [$iterm getNet]]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match clock_tap_* [$inst getName]]} {
      return [$inst getName]
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm CLK]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}
set tap_registers [dict create]
foreach pin [get_pins -of_objects [all_registers -cells -edge_triggered] -filter "name == CLK"] {
  set cell [get_cells -of_objects $pin]
  if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} continue
  if {[clock_arrival $pin slow core_clk] eq ""} continue
  set tap [register_tap [[sta::sta_to_db_inst $cell] findITerm CLK]]
  if {$tap eq ""} {
    utl::error FLW 121 "[get_full_name $cell] has a core_clk arrival but no tap"
  }
  dict lappend tap_registers $tap $pin
}
set tap_names [lsort -dictionary [dict keys $tap_registers]]

# Read a pin's latest rising core_clk arrival at one corner
# The arrivals are brought up to date once for each set of edits, by an incremental timing update. A slack search
# for each pin, as in the tree stage, took about 0.3 s a pin once the tree had been edited.
proc latest_arrival {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    set tag [split [$path tag]]
    if {[lindex $tag 1] ne $corner || [lindex $tag 3] ne "core_clk" || [lrange $tag 4 6] ne {^ (clock prop)}} continue
    if {$latest eq "" || [$path arrival] > $latest} {
      set latest [$path arrival]
    }
  }
  $paths finish
  if {$latest eq ""} {
    utl::error FLW 124 "[get_full_name $pin] has no core_clk arrival at $corner"
  }
  return $latest
}

# Read the least and greatest arrival of a tap's registers at both corners
proc tap_figures {tap} {
  global tap_registers
  set row {}
  foreach corner {slow fast} {
    set times [lmap pin [dict get $tap_registers $tap] {latest_arrival $pin $corner}]
    lappend row [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
  }
  return $row
}

# Report the spread of the registers' arrivals over every tap
proc report_spread {label} {
  global tap_names
  sta::find_timing_cmd 0
  set rows [lmap tap $tap_names {tap_figures $tap}]
  foreach corner {slow fast} column {0 2} {
    set least [tcl::mathfunc::min {*}[lmap row $rows {lindex $row $column}]]
    set greatest [tcl::mathfunc::max {*}[lmap row $rows {lindex $row [expr {$column + 1}]}]]
    note [format "%s, %s: core_clk register arrivals %.3f to %.3f ns, spread %.3f ns" $label $corner \
      [expr {$least * 1e9}] [expr {$greatest * 1e9}] [expr {($greatest - $least) * 1e9}]]
  }
  return $rows
}
set rows_before [report_spread "ECO route, extracted"]

# Advance the late SRAM branches
# The project's window for the SRAM clock advance at slow is 0.6 to 1.0 ns from the registers' mean. On the
# trunk tree's first sign-off the four SRAMs of the low row came out at 0.535 to 0.574 ns, at the end of 0.6 mm of
# wire from a hub. A branch buffer of sg13g2_buf_16 there took 0.048 ns off one branch in a trial, where a bigger
# repeater took nothing. Each SRAM under 0.65 ns takes the bigger buffer if that brings it earlier. This comes
# ahead of the tap trims, since the bigger input loads the hub: made after them, in a trial of this stage, it
# took taps 5 to 7 of the same hub 0.03 ns later.
proc register_mean {} {
  global tap_registers
  set times {}
  dict for {tap pins} $tap_registers {
    foreach pin $pins {
      lappend times [latest_arrival $pin slow]
    }
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
foreach cell [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
  set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == A_CLK"]
  sta::find_timing_cmd 0
  set before [expr {[register_mean] - [latest_arrival $clock_pin slow]}]
  if {$before >= 0.65e-9} continue
  set repeater [[net_driver [[[sta::sta_to_db_inst $cell] findITerm A_CLK] getNet]] getInst]
  set buffer [[net_driver [[$repeater findITerm A] getNet]] getInst]
  if {![string match sram_clock_buffer_* [$buffer getName]]} {
    utl::error FLW 125 "[get_full_name $cell] is not clocked through an SRAM branch buffer"
  }
  set original [[$buffer getMaster] getName]
  replace_cell [$buffer getName] sg13g2_buf_16
  sta::find_timing_cmd 0
  set after [expr {[register_mean] - [latest_arrival $clock_pin slow]}]
  if {$after <= $before} {
    replace_cell [$buffer getName] $original
    set after $before
  }
  note [format "SRAM clock advance at %s: %.3f ns, then %.3f ns with %s as %s" [get_full_name $cell] \
    [expr {$before * 1e9}] [expr {$after * 1e9}] [$buffer getName] [[$buffer getMaster] getName]]
}
set rows_before [report_spread "SRAM branches advanced, on the extraction"]

# List the cells that clock one tap alone
# These are the tap buffer and up to two pads above it whose output drives nothing else.
proc own_cells {tap} {
  global block
  set cells [list $tap]
  set inst [$block findInst $tap]
  while {[llength $cells] < 3} {
    set net [[$inst findITerm A] getNet]
    set driver [net_driver $net]
    if {$driver eq "" || [llength [$net getITerms]] != 2} break
    set inst [$driver getInst]
    if {![string match clock_pad_* [$inst getName]]} break
    lappend cells [$inst getName]
  }
  return $cells
}

# Measure each trim of every tap
# The steps of the tree stage are whole pads of about 0.14 ns at slow. Here the tap buffer, the pad above it and
# the pad above that take other sizes or a delay cell, which moves the tap by 0.01 to 0.2 ns at slow. Only cells
# as narrow as the ones they replace are tried: in a trial of this stage a tap buffer of sg13g2_buf_8 was
# legalized 164 um away, among locked cells, and its 10 registers came 0.8 ns late after the route. Each swap is
# made on every tap at once and measured on the extraction, since a timing update after a clock edit takes over
# a second, and a tap's trims are taken to add up. A swap whose cell drives a clock slew over 0.2 ns at slow is
# dropped, to keep the typical corner well under the clock slew limit of 0.15 ns.
set trim_masters [list \
  {sg13g2_buf_2 sg13g2_buf_1} \
  {sg13g2_buf_2 sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1} \
  {sg13g2_dlygate4sd1_1}]
set slew_limit [sta::time_sta_ui 0.2e-9]
set tap_cells [dict create]
set base [dict create]
foreach tap $tap_names row $rows_before {
  dict set tap_cells $tap [own_cells $tap]
  dict set base $tap $row
}
set shifts [dict create]
proc measure_trims {position masters} {
  global tap_names tap_cells shifts slew_limit base
  foreach master $masters {
    set swapped [dict create]
    foreach tap $tap_names {
      set cell [lindex [dict get $tap_cells $tap] $position]
      if {$cell eq ""} continue
      set original [get_property [get_cells $cell] ref_name]
      if {$original eq $master} continue
      if {[[[ord::get_db] findMaster $master] getWidth] > [[[ord::get_db] findMaster $original] getWidth]} continue
      replace_cell $cell $master
      dict set swapped $tap [list $cell $original]
    }
    sta::find_timing_cmd 0
    dict for {tap swap} $swapped {
      lassign $swap cell original
      set slew [get_property [get_pins $cell/X] slew_max]
      if {$slew > $slew_limit} continue
      set row [tap_figures $tap]
      dict set shifts $tap $position $master [lmap after $row before [dict get $base $tap] {expr {$after - $before}}]
    }
    dict for {tap swap} $swapped {
      replace_cell {*}$swap
    }
    puts "flow: measured [dict size $swapped] taps with cell [expr {$position + 1}] as $master"
  }
}
foreach position {0 1 2} masters $trim_masters {
  measure_trims $position $masters
}

# List every tap's trims with their estimated arrivals
proc list_trials {} {
  global tap_names tap_cells shifts base trials
  set trials [dict create]
  foreach tap $tap_names {
    set cells [dict get $tap_cells $tap]
    set choices [list [list {} 0 {0 0 0 0}]]
    foreach cell $cells position [lsearch -all $cells *] {
      set original [get_property [get_cells $cell] ref_name]
      set grown {}
      foreach choice $choices {
        lassign $choice masters changes shift
        lappend grown [list [concat $masters [list $original]] $changes $shift]
        if {![dict exists $shifts $tap $position]} continue
        dict for {master step} [dict get $shifts $tap $position] {
          lappend grown [list [concat $masters [list $master]] [expr {$changes + 1}] \
            [lmap a $shift b $step {expr {$a + $b}}]]
        }
      }
      set choices $grown
    }
    dict set trials $tap [list $cells [lmap choice $choices {
      lassign $choice masters changes shift
      list $masters $changes {*}[lmap a [dict get $base $tap] b $shift {expr {$a + $b}}]
    }]]
  }
}
list_trials

# Choose the trims
# A window of 0.1 ns at each corner is slid over the arrivals in steps of 4 ps, between the latest of the taps'
# earliest trims and the earliest of their latest, and each tap takes the trim that fits it with the fewest
# changed cells, nearest the middle of the window at slow. The pair of windows that needs the fewest changes
# wins.
# Without a fit at 0.1 ns the windows grow by 10 ps, up to the specification's skew of 0.15 ns.
proc choose_trims {window} {
  global trials tap_names
  set step 4e-12
  set bounds {}
  foreach column {2 3 4 5} {
    lappend bounds [lmap tap $tap_names {
      set values [lmap trial [lindex [dict get $trials $tap] 1] {lindex $trial $column}]
      expr {$column % 2 ? [tcl::mathfunc::min {*}$values] : [tcl::mathfunc::max {*}$values]}
    }]
  }
  lassign $bounds slow_lows slow_highs fast_lows fast_highs
  set slow_from [expr {[tcl::mathfunc::max {*}$slow_highs] - $window}]
  set slow_to [tcl::mathfunc::min {*}$slow_lows]
  set fast_from [expr {[tcl::mathfunc::max {*}$fast_highs] - $window}]
  set fast_to [tcl::mathfunc::min {*}$fast_lows]
  set best ""
  for {set slow $slow_from} {$slow <= $slow_to} {set slow [expr {$slow + $step}]} {
    for {set fast $fast_from} {$fast <= $fast_to} {set fast [expr {$fast + $step}]} {
      set total 0
      set picks {}
      foreach tap $tap_names {
        set pick ""
        foreach trial [lindex [dict get $trials $tap] 1] {
          lassign $trial choice changes slow_least slow_greatest fast_least fast_greatest
          if {$slow_least < $slow || $slow_greatest > $slow + $window || \
              $fast_least < $fast || $fast_greatest > $fast + $window} continue
          set offset [expr {abs($slow_least + $slow_greatest - 2 * $slow - $window)}]
          if {$pick eq "" || $changes < [lindex $pick 1] || ($changes == [lindex $pick 1] && $offset < $pick_offset)} {
            set pick $trial
            set pick_offset $offset
          }
        }
        if {$pick eq ""} {
          set total ""
          break
        }
        incr total [lindex $pick 1]
        lappend picks $pick
      }
      if {$total ne "" && ($best eq "" || $total < [lindex $best 0])} {
        set best [list $total $slow $fast $picks]
      }
    }
  }
  return $best
}
set window 0.1e-9
set best [choose_trims $window]
while {$best eq "" && $window < 0.15e-9} {
  set window [expr {$window + 10e-12}]
  set best [choose_trims $window]
}
# Without a fit, delay cells at the taps
# A tap without pads above it has only its own buffer to trim. On the final revision's ECO route of commit
# d1ac3ac, clock_tap_10 (11 registers, no pad) came 0.1 ns ahead of the other early taps at slow, where a tap
# buffer of sg13g2_buf_1 moves it 0.08 ns, and no window up to 0.15 ns fitted. The delay cells are as wide as the
# tap buffer and move a tap 0.19 to 0.28 ns at slow, so with them the window of 0.1 ns is reached only by moving
# nearly every tap later (58 changed cells there, the registers' mean 0.146 ns later, which would take the SRAM
# clock advance past its window of 1.0 ns). Here the windows of 0.10 to 0.12 ns are tried and the one that needs
# the fewest changed cells is taken, the smaller on a tie: 0.12 ns keeps 0.03 ns of the specification's skew for
# the route.
if {$best eq ""} {
  note "no trim fits every tap within 0.15 ns with the taps' own sizes; the taps take delay cells too"
  measure_trims 0 {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}
  list_trials
  foreach window {0.10e-9 0.11e-9 0.12e-9} {
    set fit [choose_trims $window]
    if {$fit eq ""} continue
    note [format "window of %.3f ns with delay cells at the taps needs %d changed cells" [expr {$window * 1e9}] \
      [lindex $fit 0]]
    if {$best eq "" || [lindex $fit 0] < [lindex $best 0]} {
      set best $fit
      set best_window $window
    }
  }
  if {$best eq ""} {
    utl::error FLW 122 "no trim fits every tap within the specification's skew of 0.15 ns"
  }
  set window $best_window
}
lassign $best total window_slow window_fast picks
note [format "trim windows of %.3f ns from %.3f ns at slow and %.3f ns at fast need %d changed cells" \
  [expr {$window * 1e9}] [expr {$window_slow * 1e9}] [expr {$window_fast * 1e9}] $total]

# Swap the chosen cells
set trimmed_cells [dict create]
foreach tap $tap_names pick $picks {
  set cells [lindex [dict get $trials $tap] 0]
  foreach cell $cells master [lindex $pick 0] {
    if {[get_property [get_cells $cell] ref_name] ne $master} {
      puts "flow: trim $tap: $cell to $master"
      replace_cell $cell $master
      dict set trimmed_cells $cell 1
    }
  }
}
report_spread "trimmed, on the extraction"

report_slack "trimmed, on the extraction"

# Take the fill out and start the incremental route
remove_fillers
global_route -start_incremental

# Keep the nets that cross an SRAM row from buffering
# A buffer would split such a net among the fixed wires in the rows' gaps, where the ECO found detours of up to
# 0.9 pF, so these nets take only a bigger driver, as the ECO lists them.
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
  foreach row $sram_rows {
    lassign $row x0 y0 x1 y1
    if {[tcl::mathfunc::min {*}$ys] < $y0 && [tcl::mathfunc::max {*}$ys] > $y1 && \
        [tcl::mathfunc::min {*}$xs] < $x1 && [tcl::mathfunc::max {*}$xs] > $x0} {
      lappend kept_nets [$net getName]
      break
    }
  }
}
# Find the nets by their exact names, since names with bus brackets match no pattern of get_nets (STA-0361)
set kept_sta_nets [lmap name $kept_nets {sta::find_net $name}]
if {"NULL" in $kept_sta_nets} {
  utl::error FLW 126 "[llength [lsearch -all $kept_sta_nets NULL]] kept nets are not found by name"
}
set_dont_touch $kept_sta_nets
note "kept [llength $kept_nets] nets across [llength $sram_rows] SRAM rows from buffering"

# Cells on the kept nets stay where they are when room is made
# A pushed cell's nets lose their wires, and a net across an SRAM row routed again in this stage finds the column
# gap full: on the base layout of commit b6ed9c2 the trim ECO pushed place28045 and place28079, at the pin field
# under the gap, by 6 um, and staging.plaintext_q[59] and [46] were routed again at 0.429 and 0.411 pF, where the
# ECO route had 0.138 and 0.218 pF, which put both flops over the capacitance and slew limits at sign-off.
set kept_cells [dict create]
foreach name $kept_nets {
  foreach iterm [[$block findNet $name] getITerms] {
    dict set kept_cells [[$iterm getInst] getName] 1
  }
}

# Repair slew and capacitance
# Changed nets are estimated from placement, every other net keeps the extraction.
est::set_parasitics_src placement
repair_design -slew_margin 10 -cap_margin 10 -verbose

# Size up the drivers of the nets that stay over a limit
# The repair above cannot buffer the kept nets and leaves their drivers as they are: on the trunk tree's first
# sign-off every slew and capacitance miss lay on such a net, most behind sg13g2_buf_1 fanout buffers. Each
# driver of a pin over its slew or capacitance limit takes the next size of its own family, for up to four rounds.
proc limit_violators {} {
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -violators
  set report [utl::teeStringEnd]
  set pins {}
  foreach line [split $report \n] {
    if {[regexp {^(\S+)\s+[-+0-9.eE]+\s+[-+0-9.eE]+\s+[-+0-9.eE]+ \(VIOLATED\)$} $line -> name]} {
      lappend pins $name
    } elseif {[string match *VIOLATED* $line]} {
      utl::error FLW 127 "unparsed line in the limit report: $line"
    }
  }
  set expected [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  if {[llength $pins] != $expected} {
    utl::error FLW 129 "the limit report lists [llength $pins] pins where the timer counts $expected"
  }
  return [lsort -unique $pins]
}
proc next_size {master} {
  if {![regexp {^(.*)_(\d+)$} $master -> family size]} {
    return ""
  }
  set best ""
  foreach library [[ord::get_db] getLibs] {
    foreach other [$library getMasters] {
      if {[regexp "^[string map {. \\.} $family]_(\\d+)\$" [$other getName] -> other_size] && $other_size > $size && \
          ($best eq "" || $other_size < $best_size)} {
        set best [$other getName]
        set best_size $other_size
      }
    }
  }
  return $best
}
for {set round 1} {$round <= 4} {incr round} {
  set drivers [dict create]
  foreach name [limit_violators] {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      utl::error FLW 128 "pin $name of the limit report is not found"
    }
    set iterm [sta::sta_to_db_pin $pin]
    set driver [net_driver [$iterm getNet]]
    if {$driver eq ""} continue
    dict set drivers [[$driver getInst] getName] [[$iterm getNet] getName]
  }
  set sized 0
  set buffered 0
  dict for {name net_name} $drivers {
    set inst [$block findInst $name]
    if {[[$inst getMaster] isBlock]} continue
    set master [next_size [[$inst getMaster] getName]]
    if {$master ne ""} {
      replace_cell $name $master
      incr sized
      continue
    }
    # A driver of the biggest size in its family takes a buffer beside its output, which then drives the
    # whole net: on the sign-off of commit b6531c0 an sg13g2_o21ai_1 stayed over the slew limit at an SRAM address
    # pin. The buffer's input net is a stub, so the reason to keep the net from buffering does not apply.
    set net [sta::find_net $net_name]
    lassign [[net_driver [$block findNet $net_name]] getAvgXY] found x y
    if {!$found} {
      utl::error FLW 130 "the output pin of $name has no place"
    }
    unset_dont_touch $net
    insert_buffer -net $net -buffer_cell sg13g2_buf_4 -location [list [expr {$x / double($dbu)}] \
      [expr {$y / double($dbu)}]] -buffer_name limit_buffer
    incr buffered
  }
  note "limit round $round: [dict size $drivers] drivers over a limit, $sized sized up, $buffered buffered"
  if {!$sized && !$buffered} break
}

# Size up the cells of the failing paths
# Only sizing runs here, since the paths that miss cross SRAM rows. A bigger driver changes only the nets at its
# own pins, which are routed again alone, in the tracks that their old wires free.
repair_timing -setup -sequence sizeup -setup_margin 0.05 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
  -verbose
report_slack "sized, on the extraction"

# Repair hold with the test pins free
# The trims move taps later by up to 0.1 ns at fast, so hold is repaired again, with the scan paths too.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.05 -verbose
read_constraints func
unset_dont_touch $kept_sta_nets
report_slack "repaired, on the extraction"

# Legalize the changed cells alone
# Every unchanged cell is locked, as in the ECO, once the cells beside the changed ones have made room for them
# (below), so that only the changed and pushed cells' own nets are routed again. The trimmed clock cells are
# locked too, since none is wider than the cell it replaces: left free in a trial of this stage, a tap buffer
# moved 31.6 um and came 0.1 ns late, and a pad moved 42 um and had its trim put back. A resized cell that the
# legalizer takes over 40 um from its place goes back to its old size and place, the resizer sizes the path again
# around it, and the changes are legalized again: in a trial of this stage an inverter on the worst path, sized
# up, moved 138 um, and put back alone it left setup at -0.538 ns on the stage's extraction.

# Make room for the changed cells beside their places
# Legalized among locked cells alone, in the dense rows beside the SRAMs, a grown cell found room only far off: on
# the sign-off of commit b6531c0 both address_index_q flops, sized up, had moved 241 and 269 um and were put back,
# which left their nets over the capacitance limit, and three SRAM branch buffers of sg13g2_buf_16 moved 32 to
# 40 um. Here each changed or new cell takes the site, in its own row or up to two rows off and 30 sites to either
# side, that costs the least movement, its own counted twice: either the cells on either side of it are pushed
# along the row into the nearest gaps, or the cells in its way move to gaps in the rows nearby. No cell in the way
# moves over 10 um, and SRAMs, blockages, clock tree cells, trimmed cells and the cells of the kept nets do not
# move. A moved cell's nets are routed again with the changed ones. A cell with no such place is left to the
# legalizer. On the routed database of commit b6531c0, with both address_index_q flops, the 12 SRAM branch buffers
# and two wire buffers sized up, 17 of these 22 cells found room, the cells in their way moving at most 8.52 um.
proc clock_driver {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}
proc push_cost {items sx0 sx1 a width low high max_shift} {
  set b [expr {$a + $width}]
  if {$a < $sx0 || $b > $sx1} {
    return ""
  }
  set left {}
  set right {}
  foreach item $items {
    lassign $item x0 x1
    if {$x0 + $x1 < $a + $b} {
      lappend left $item
    } else {
      lappend right $item
    }
  }
  set cost 0
  set moves {}
  set bound $b
  foreach item $right {
    lassign $item x0 x1 name movable
    if {$x0 >= $bound} break
    set shift [expr {$bound - $x0}]
    if {!$movable || $shift > $max_shift} {
      return ""
    }
    set bound [expr {$x1 + $shift}]
    if {$bound > $sx1 || $bound > $high} {
      return ""
    }
    lappend moves [list $name $shift]
    incr cost $shift
  }
  set bound $a
  foreach item [lreverse $left] {
    lassign $item x0 x1 name movable
    if {$x1 <= $bound} break
    set shift [expr {$x1 - $bound}]
    if {!$movable || $shift > $max_shift} {
      return ""
    }
    set bound [expr {$x0 - $shift}]
    if {$bound < $sx0 || $bound < $low} {
      return ""
    }
    lappend moves [list $name [expr {-$shift}]]
    incr cost $shift
  }
  return [list $cost $moves]
}
proc make_room {cells} {
  global block dbu trimmed_cells kept_cells
  set room_made {}
  set max_shift [expr {10 * $dbu}]
  set reach [expr {40 * $dbu}]
  set segments {}
  set by_y [dict create]
  foreach row [$block getRows] {
    lassign [$row getOrigin] x0 y0
    set step [$row getSpacing]
    dict lappend by_y $y0 [llength $segments]
    lappend segments [list $x0 [expr {$x0 + [$row getSiteCount] * $step}] $y0 [[$row getSite] getHeight] $step \
      [$row getOrient]]
  }
  set row_height [lindex $segments 0 3]
  set placing [dict create]
  foreach cell $cells {
    dict set placing [lindex $cell 0] 1
  }
  set items [dict create]
  set walls {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placing $name]} continue
    set status [$inst getPlacementStatus]
    if {$status in {NONE UNPLACED}} continue
    set box [$inst getBBox]
    set movable [expr {$status eq "PLACED" && ![[$inst getMaster] isBlock] && \
      ![dict exists $trimmed_cells $name] && ![dict exists $kept_cells $name] && ![clock_driver $inst]}]
    set segment ""
    if {[$box getDY] == $row_height && [dict exists $by_y [$box yMin]]} {
      foreach index [dict get $by_y [$box yMin]] {
        lassign [lindex $segments $index] sx0 sx1
        if {[$box xMin] >= $sx0 && [$box xMax] <= $sx1} {
          set segment $index
          break
        }
      }
    }
    if {$segment ne ""} {
      dict lappend items $segment [list [$box xMin] [$box xMax] $name $movable]
    } else {
      set halo [$inst getHalo]
      if {$halo ne "NULL"} {
        lappend walls [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
          [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
      } else {
        lappend walls [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend walls [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach wall $walls {
    lassign $wall wx0 wy0 wx1 wy1
    foreach segment $segments index [lsearch -all $segments *] {
      lassign $segment sx0 sx1 sy height
      if {$wy0 < $sy + $height && $wy1 > $sy && $wx0 < $sx1 && $wx1 > $sx0} {
        dict lappend items $index [list $wx0 $wx1 wall 0]
      }
    }
  }
  # A resized cell's old place stays taken until its turn, and after it if it finds no room, so that it can go
  # back there
  set reserved [dict create]
  foreach cell $cells {
    lassign $cell name x y old_width
    if {!$old_width || ![dict exists $by_y $y]} continue
    foreach index [dict get $by_y $y] {
      lassign [lindex $segments $index] sx0 sx1
      if {$x >= $sx0 && $x + $old_width <= $sx1} {
        dict lappend items $index [list $x [expr {$x + $old_width}] "reserved $name" 0]
        dict set reserved $name $index
        break
      }
    }
  }
  dict for {index list} $items {
    dict set items $index [lsort -integer -index 0 $list]
  }
  set placed 0
  set pushed [dict create]
  foreach cell $cells {
    lassign $cell name x y
    set inst [$block findInst $name]
    set width [[$inst getMaster] getWidth]
    if {[dict exists $reserved $name]} {
      set index [dict get $reserved $name]
      set kept {}
      foreach item [dict get $items $index] {
        if {[lindex $item 2] ne "reserved $name"} {
          lappend kept $item
        }
      }
      dict set items $index $kept
    }
    set low [expr {$x - $reach}]
    set high [expr {$x + $reach}]
    set nearby [dict create]
    set gaps {}
    foreach segment $segments index [lsearch -all $segments *] {
      lassign $segment sx0 sx1 sy height step
      if {abs($sy - $y) > 3 * $height + $height / 2 || $sx1 < $low || $sx0 > $high} continue
      set near {}
      set from [expr {max($sx0, $low)}]
      if {[dict exists $items $index]} {
        foreach item [dict get $items $index] {
          lassign $item x0 x1
          if {$x1 > $low - $width && $x0 < $high + $width} {
            lappend near $item
            if {$x0 > $from} {
              lappend gaps [list $index $from $x0]
            }
            set from [expr {max($from, $x1)}]
          }
        }
      }
      if {$from < min($sx1, $high)} {
        lappend gaps [list $index $from [expr {min($sx1, $high)}]]
      }
      dict set nearby $index $near
    }
    set best ""
    dict for {index near} $nearby {
      lassign [lindex $segments $index] sx0 sx1 sy height step orient
      set dy [expr {abs($sy - $y)}]
      if {$dy > 2 * $height + $height / 2} continue
      set site [expr {round(double($x - $sx0) / $step)}]
      for {set offset -30} {$offset <= 30} {incr offset} {
        set a [expr {$sx0 + ($site + $offset) * $step}]
        set b [expr {$a + $width}]
        if {$a < $sx0 || $b > $sx1} continue
        set here [expr {2 * (abs($a - $x) + $dy)}]
        set trial [push_cost $near $sx0 $sx1 $a $width $low $high $max_shift]
        if {$trial ne ""} {
          set cost [expr {[lindex $trial 0] + $here}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $index $a [lmap move [lindex $trial 1] {
              lassign $move other shift
              list $other $index $index $shift
            }]]
          }
        }
        # Or move the cells in the way to gaps in the rows nearby
        set free {}
        foreach gap $gaps {
          lassign $gap gap_index g0 g1
          if {$gap_index == $index && $g0 < $b && $g1 > $a} {
            if {$g0 < $a} {
              lappend free [list $gap_index $g0 $a]
            }
            if {$g1 > $b} {
              lappend free [list $gap_index $b $g1]
            }
          } else {
            lappend free $gap
          }
        }
        set cost $here
        set moves {}
        foreach item $near {
          lassign $item x0 x1 other movable
          if {$x1 <= $a || $x0 >= $b} continue
          if {!$movable} {
            set cost ""
            break
          }
          set size [expr {$x1 - $x0}]
          set pick ""
          foreach gap $free position [lsearch -all $free *] {
            lassign $gap gap_index g0 g1
            lassign [lindex $segments $gap_index] gx0 gx1 gy gheight gstep
            set first [expr {$gx0 + int(ceil(double($g0 - $gx0) / $gstep)) * $gstep}]
            set last [expr {$gx0 + int(floor(double($g1 - $size - $gx0) / $gstep)) * $gstep}]
            if {$last < $first} continue
            set at [expr {min(max($x0, $first), $last)}]
            set at [expr {$gx0 + int(round(double($at - $gx0) / $gstep)) * $gstep}]
            set at [expr {min(max($at, $first), $last)}]
            set distance [expr {abs($at - $x0) + abs($gy - $sy)}]
            if {$distance > $max_shift} continue
            if {$pick eq "" || $distance < [lindex $pick 0]} {
              set pick [list $distance $position $gap_index $at $g0 $g1]
            }
          }
          if {$pick eq ""} {
            set cost ""
            break
          }
          lassign $pick distance position gap_index at g0 g1
          set free [lreplace $free $position $position [list $gap_index $g0 $at] \
            [list $gap_index [expr {$at + $size}] $g1]]
          lappend moves [list $other $index $gap_index [expr {$at - $x0}]]
          incr cost $distance
        }
        if {$cost ne "" && ($best eq "" || $cost < [lindex $best 0])} {
          set best [list $cost $index $a $moves]
        }
      }
    }
    if {$best eq ""} {
      if {[dict exists $reserved $name]} {
        set index [dict get $reserved $name]
        dict set items $index [lsort -integer -index 0 [concat [dict get $items $index] \
          [list [list $x [expr {$x + [lindex $cell 3]}] "reserved $name" 0]]]]
      }
      continue
    }
    lassign $best cost index a moves
    lassign [lindex $segments $index] sx0 sx1 sy height step orient
    set touched [dict create]
    foreach move $moves {
      lassign $move other from to shift
      set neighbour [$block findInst $other]
      lassign [$neighbour getLocation] nx ny
      lassign [lindex $segments $to] tx0 tx1 ty theight tstep torient
      if {$to != $from} {
        $neighbour setOrient $torient
      }
      $neighbour setLocation [expr {$nx + $shift}] $ty
      set distance [expr {abs($shift) + abs($ty - $ny)}]
      dict set pushed $other [expr {([dict exists $pushed $other] ? [dict get $pushed $other] : 0) + $distance}]
      set kept {}
      foreach item [dict get $items $from] {
        if {[lindex $item 2] ne $other} {
          lappend kept $item
        }
      }
      dict set items $from $kept
      set box [$neighbour getBBox]
      dict lappend items $to [list [$box xMin] [$box xMax] $other 1]
      dict set touched $from 1
      dict set touched $to 1
    }
    $inst setOrient $orient
    $inst setLocation $a $sy
    set box [$inst getBBox]
    if {[$box xMin] != $a || [$box yMin] != $sy} {
      utl::error FLW 131 "$name placed at $a $sy has its box at [$box xMin] [$box yMin]"
    }
    $inst setPlacementStatus PLACED
    dict lappend items $index [list $a [expr {$a + $width}] $name 0]
    dict set touched $index 1
    foreach touched_index [dict keys $touched] {
      dict set items $touched_index [lsort -integer -index 0 [dict get $items $touched_index]]
    }
    lappend room_made $name
    incr placed
  }
  set farthest 0
  dict for {other distance} $pushed {
    set farthest [expr {max($farthest, $distance)}]
  }
  note [format "made room for %d of %d cells by moving %d cells, at most %.2f um" $placed [llength $cells] \
    [dict size $pushed] [expr {$farthest / double($dbu)}]]
  return $room_made
}
proc legalize_changes {} {
  global block masters_before places_before trimmed_cells kept_sizes
  set cells {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed]} continue
    set name [$inst getName]
    if {[dict exists $trimmed_cells $name]} continue
    if {![dict exists $masters_before $name]} {
      lappend cells [list $name {*}[$inst getLocation] 0 [[$inst getMaster] getWidth]]
    } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName] || $name in $kept_sizes} {
      lappend cells [list $name {*}[lrange [dict get $places_before $name] 0 1] \
        [[[ord::get_db] findMaster [dict get $masters_before $name]] getWidth] [[$inst getMaster] getWidth]]
    }
  }
  # The cells put back come first, so that they find their old places again
  set order {}
  set placing [dict create]
  foreach cell [lsort -integer -decreasing -index 4 $cells] {
    lassign $cell name
    dict set placing $name 1
    if {$name in $kept_sizes} {
      set order [linsert $order 0 [lrange $cell 0 3]]
    } else {
      lappend order [lrange $cell 0 3]
    }
  }
  set room_made [dict create]
  foreach name [make_room $order] {
    dict set room_made $name 1
  }
  foreach inst [$block getInsts] {
    if {[$inst isFixed]} continue
    set name [$inst getName]
    if {[dict exists $trimmed_cells $name] || [dict exists $room_made $name] || (![dict exists $placing $name] && \
        [dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName])} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}
set wanted [dict create]
foreach inst [$block getInsts] {
  if {[$inst isFixed]} continue
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    dict set wanted $name [$inst getLocation]
  } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    dict set wanted $name [lrange [dict get $places_before $name] 0 1]
  }
}
note "trims and repairs added or changed [dict size $wanted] cells, legalized with every other cell locked"
set kept_sizes {}
legalize_changes

# Read the extraction again after each legalization
# The resizer estimates a net that it changes from placement, and a cell put back changes its nets again: in a
# trial of this stage, with _214198_ put back, the net from place23007 to it read 0.006 pF on that estimate where
# the extraction has 0.216 pF, so the worst path read +0.567 ns where it had -0.525 ns, it was not sized again, and
# the route came out at -0.557 ns. The resized, moved and put back cells keep their wires, so the extraction holds
# for their nets; a net that a buffer split (hold buffers, the limit buffers) loses its wire there (STA-1651), on
# paths that hold repair made longer. The changed cells are sized again while setup misses on the extraction.
proc worst_setup {} {
  set worst [find_timing_paths -scenes slow -path_delay max -group_path_count 1]
  return [tcl::mathfunc::min {*}[lmap path $worst {$path slack}]]
}
read_scaled_spef $build/eco_route.spef
report_slack "legalized, on the extraction"
for {set round 1} {$round <= 3} {incr round} {
  set restored 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name]} continue
    set master [dict get $masters_before $name]
    if {[[$inst getMaster] getName] eq $master} continue
    lassign [dict get $places_before $name] x y orient
    lassign [$inst getLocation] x1 y1
    set move [expr {(abs($x1 - $x) + abs($y1 - $y)) / $dbu}]
    if {$move <= 40} continue
    $inst swapMaster [[ord::get_db] findMaster $master]
    $inst setOrient $orient
    $inst setLocation $x $y
    note "put $name back as $master, since legalization moved it $move um"
    lappend kept_sizes $name
    incr restored
  }
  if {!$restored && [worst_setup] >= 0} break

  # Size again around the cells put back, or while setup misses
  if {[llength $kept_sizes]} {
    set_dont_touch [get_cells $kept_sizes]
  }
  repair_timing -setup -sequence sizeup -setup_margin 0.05 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
    -verbose
  report_slack "sized again in round $round, on the extraction"
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $wanted $name] && [dict exists $masters_before $name] && \
        [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
      dict set wanted $name [lrange [dict get $places_before $name] 0 1]
    }
  }
  legalize_changes
  read_scaled_spef $build/eco_route.spef
  report_slack "legalized in round $round, on the extraction"
}
if {[llength $kept_sizes]} {
  unset_dont_touch [get_cells $kept_sizes]
}
check_placement -verbose
set farthest 0.0
set farthest_name ""
dict for {name place} $wanted {
  lassign $place x0 y0
  lassign [[$block findInst $name] getLocation] x1 y1
  set move [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
  if {$move > $farthest} {
    set farthest $move
    set farthest_name $name
  }
  if {$move > 20.0 && [string match *clock_* $name]} {
    note [format "legalization moved clock cell %s by %.1f um" $name $move]
  }
}
note [format "legalization moved %s farthest, by %.1f um" $farthest_name $farthest]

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
note "the changes touched $unrouted nets"
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/eco_trim_congestion.rpt

# Fill and route the touched nets
filler_placement $fill_cells
check_placement -verbose
detailed_route -output_drc $build/reports/eco_trim_drc.rpt -save_guide_updates -verbose 1 -droute_end_iter 30
note "detailed route left [detailed_route_num_drvs] violations"

# Repair antennas on the new wires
set antenna_nets [check_antennas]
note "$antenna_nets nets break the antenna rules after the route"
if {![string is integer -strict $antenna_nets]} {
  utl::error FLW 123 "check_antennas returned $antenna_nets"
}
# The route of a repair's diodes can break the rules on another net: on the sign-off of commit b6531c0 one repair
# took 7 nets to 2, so the repair is made again, up to three times, while any net breaks them.
for {set round 1} {$round <= 3 && $antenna_nets > 0} {incr round} {
  remove_fillers
  repair_antennas -ratio_margin 30 -allow_congestion
  filler_placement $fill_cells
  check_placement -verbose
  detailed_route -output_drc $build/reports/eco_trim_drc_antenna_$round.rpt -save_guide_updates -verbose 1 \
    -droute_end_iter 30
  note "detailed route left [detailed_route_num_drvs] violations after antenna repair $round"
  set antenna_nets [check_antennas]
  if {![string is integer -strict $antenna_nets]} {
    utl::error FLW 123 "check_antennas returned $antenna_nets"
  }
  note "$antenna_nets nets break the antenna rules after repair $round"
}

# Check supplies and save
global_connect
check_supply_pins
save_stage eco_trim

# Extract the new route and report slack and spread
# Extraction takes the router's patches out of the database, so it runs after the save.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $build/eco_trim.spef
read_scaled_spef $build/eco_trim.spef
report_slack "trim ECO, extracted"
report_spread "trim ECO, extracted"
set over [limit_violators]
note "trim ECO, extracted: [llength $over] pins over a slew or capacitance limit [lrange $over 0 5]"
close $summary
