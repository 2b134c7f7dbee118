# Hand-off view check

source flow/config.tcl

set out $::env(HANDOFF_DIR)
set revision $::env(HANDOFF_REVISION)

proc corner_label {corner} {
  global corner_cells
  return [string map {sg13g2_stdcell_ ""} [dict get $corner_cells $corner]]
}

proc fail {text} {
  puts "handoff: FAIL $text"
  exit 1
}

# Find the worst path of a corner and side
proc worst_path {corner side} {
  set paths [find_timing_paths -scenes $corner -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    fail "no $side path at the $corner corner"
  }
  return [lindex [lsort -real -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : 1}}}} $paths] 0]
}

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# Read the netlist with each corner's extraction and the written SDC
# The netlist and the block's own Liberty model can't share a session, since both define brume.
if {$::env(HANDOFF_STEP) eq "netlist"} {
  set corners {slow typ fast}
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $kit_ref/sg13g2_stdcell/lib/[dict get $corner_cells $corner].lib
    foreach macro $design_macros {
      read_liberty -corner $corner $kit_ref/sg13g2_sram/lib/${macro}_[dict get $corner_macros $corner].lib
    }
  }
  read_verilog $out/brume.v
  link_design brume
  foreach corner $corners {
    set spef brume_[corner_label $corner].spef
    sta::redirect_string_begin
    read_spef -corner $corner $out/$spef
    set warnings [regexp -all -inline -line {^Warning.*$} [sta::redirect_string_end]]
    if {[llength $warnings]} {
      fail "$spef: [llength $warnings] warnings on the netlist, first: [lindex $warnings 0]"
    }
    puts "handoff: $spef read on brume.v with no warning"
  }
  sta::redirect_string_begin
  read_sdc $out/brume_func.sdc
  set warnings [regexp -all -inline -line {^Warning.*$} [sta::redirect_string_end]]
  if {[llength $warnings]} {
    fail "brume_func.sdc: [llength $warnings] warnings on the netlist, first: [lindex $warnings 0]"
  }
  report_parasitic_annotation
  foreach corner $corners {
    foreach side {max min} {
      set worst [worst_path $corner $side]
      puts [format "handoff: netlist, %s %s: worst slack %.3f ns at %s" $corner $side [expr {[$worst slack] * 1e9}] \
        [get_full_name [$worst pin]]]
    }
  }
  exit
}

# Check that every view is there and not empty
set views {brume.gds brume.lef brume.v}
foreach corner {slow typ fast} {
  lappend views brume_[corner_label $corner].spef
}
foreach corner {slow fast} {
  lappend views brume_func_[corner_label $corner].lib
}
foreach mode {func shift} {
  lappend views brume_$mode.sdc brume_${mode}_source.sdc
}
set missing {}
foreach view $views {
  if {![file exists $out/$view] || [file size $out/$view] == 0} {
    lappend missing $view
    continue
  }
  puts [format "handoff: %-36s %11d bytes" $view [file size $out/$view]]
}
if {[llength $missing]} {
  fail "$revision: [llength $missing] views missing or empty in $out: [join $missing {, }]"
}
puts "handoff: $revision: all [llength $views] views are there"

# Read the abstract's pins
set lef [read_text $out/brume.lef]
set lef_pins [dict create]
set supplies {}
foreach {-> name direction use} [regexp -all -inline {\n\s*PIN (\S+)\s+DIRECTION (\w+) ;\s+USE (\w+) ;} $lef] {
  if {$use in {POWER GROUND}} {
    lappend supplies $name
  } else {
    dict set lef_pins $name [string tolower $direction]
  }
}
if {![dict size $lef_pins]} {
  fail "brume.lef: no signal pin read"
}
puts "handoff: abstract has [dict size $lef_pins] signal pins and the supplies [join $supplies {, }]"

# Check that no obstruction of the abstract reaches into the keep-out
set section 0
set layer ""
set rectangles 0
set inside 0
foreach line [split $lef \n] {
  set line [string trim $line]
  if {$line eq "OBS"} {
    set section 1
    continue
  }
  if {!$section} continue
  if {$line eq "END"} break
  if {$line eq "" || [regexp {^LAYER (\S+) ;$} $line -> layer]} continue
  if {![regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;$} $line -> x0 y0 x1 y1]} {
    fail "brume.lef: unread OBS line '$line'"
  }
  incr rectangles
  if {$x0 < $keepout_width && $y0 < $keepout_height && $x1 > 0 && $y1 > 0} {
    incr inside
    puts "handoff: obstruction on $layer in the keep-out: $x0 $y0 $x1 $y1"
  }
}
if {!$rectangles} {
  fail "brume.lef: no obstruction read"
}
if {$inside} {
  fail "brume.lef: $inside of $rectangles obstructions reach into the keep-out"
}
puts "handoff: none of the abstract's $rectangles obstructions reaches into the keep-out"

# Write a wrapper that instantiates the block on ports of the same names
set buses [dict create]
dict for {name direction} $lef_pins {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    dict lappend buses $base $bit
  } else {
    dict lappend buses $name ""
  }
  dict set directions [lindex [split $name \[] 0] $direction
}
set declarations {}
set connections {}
dict for {base bits} $buses {
  set range ""
  if {[lindex $bits 0] ne ""} {
    set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
  }
  lappend declarations "  [dict get $directions $base] $range$base;"
  lappend connections "    .$base\($base\)"
}
set wrapper $out/logs/brume_top.v
set file [open $wrapper w]
puts $file "module brume_top ([join [dict keys $buses] {, }]);"
puts $file [join $declarations \n]
puts $file "  brume block (\n[join $connections ,\n]\n  );"
puts $file "endmodule"
close $file

# Read the model of one corner and check its pins against the abstract
# Each model is timed in a session of its own: with both loaded, the fast corner took the slow model's clock
# insertion delay, and the fast hold at fw_data[8] read -0.526 ns where the fast model alone gives +0.65 ns.
if {![info exists ::env(HANDOFF_MODEL_CORNER)] || $::env(HANDOFF_MODEL_CORNER) ni {slow fast}} {
  fail "HANDOFF_MODEL_CORNER must be slow or fast"
}
set model_corner $::env(HANDOFF_MODEL_CORNER)
define_corners $model_corner
foreach corner [list $model_corner] {
  set library brume_func_[corner_label $corner]
  read_liberty -corner $corner $out/$library.lib
  set model_pins [dict create]
  foreach pin [get_lib_pins $library/brume/*] {
    if {![$pin is_bus]} {
      dict set model_pins [get_full_name $pin] [get_property $pin direction]
    }
  }
  set signal_count 0
  set differences {}
  dict for {name direction} $model_pins {
    if {$name in $supplies} continue
    incr signal_count
    if {![dict exists $lef_pins $name]} {
      lappend differences "$name is not in the abstract"
    } elseif {[dict get $lef_pins $name] ne $direction} {
      lappend differences "$name is $direction in the model, [dict get $lef_pins $name] in the abstract"
    }
  }
  dict for {name direction} $lef_pins {
    if {![dict exists $model_pins $name]} {
      lappend differences "$name is not in the model"
    }
  }
  if {[llength $differences]} {
    fail "$library: [llength $differences] pins differ, first: [lindex $differences 0]"
  }
  set text [read_text $out/$library.lib]
  set arcs {}
  foreach type {setup_rising hold_rising rising_edge} {
    lappend arcs "$type [regexp -all "timing_type : $type;" $text]"
  }
  puts "handoff: $library: [dict size $model_pins] pins, $signal_count like the abstract's [dict size $lef_pins]\
    signal pins in name and direction; arcs: [join $arcs {, }]"
}

# Time the wrapper with the written SDC's clocks and each port on its clock
read_verilog $wrapper
link_design brume_top
set sdc [read_text $out/brume_func.sdc]
set clocks 0
foreach line [split $sdc \n] {
  if {[regexp {^create_clock } $line]} {
    eval $line
    incr clocks
  }
}
set delays 0
foreach {-> kind clock port} [regexp -all -inline -line \
    {^set_(input|output)_delay \S+ -clock \[get_clocks \{(\S+)\}\] .*\[get_ports \{(\S+)\}\]$} $sdc] {
  set_${kind}_delay 0 -clock $clock [get_ports $port]
  incr delays
}
if {!$clocks || !$delays} {
  fail "brume_func.sdc: $clocks clocks and $delays port delays read"
}

# Cut the wrapper's crossings between clocks
# The three clocks are mutually asynchronous and the block's own SDC bounds its crossings. Left uncut, the timer
# looks for a common period of core_clk and hclk over some 8,000 ns, and the check took 9 minutes.
set groups {}
foreach clock [all_clocks] {
  lappend groups -group $clock
}
set_clock_groups -asynchronous {*}$groups

# Report the worst paths through each model
puts "handoff: wrapper timed with $clocks clocks and $delays port delays at 0 ns"
foreach corner [list $model_corner] {
  foreach side {max min} {
    set worst [worst_path $corner $side]
    puts [format "handoff: model, %s %s: worst slack %.3f ns at %s" $corner $side [expr {[$worst slack] * 1e9}] \
      [get_full_name [$worst pin]]]
  }
}
report_checks -scenes $model_corner -path_delay max -fields {input_pin}
puts "handoff: $revision: views checked"
