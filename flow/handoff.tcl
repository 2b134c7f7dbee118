# Brume-CFG hand-off views

source flow/setup.tcl

set out $::env(HANDOFF_DIR)
set step $::env(HANDOFF_STEP)
set revision $::env(HANDOFF_REVISION)
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# Name each corner's views by the cell library's conditions
proc corner_label {corner} {
  global corner_cells
  return [string map {sg13g2_stdcell_ ""} [dict get $corner_cells $corner]]
}

# Stop on a missing input before any tool runs
foreach file [list $build/final.odb $rules constraints/brume_func.sdc constraints/brume_shift.sdc] {
  if {![file exists $file] || [file size $file] == 0} {
    utl::error FLW 140 "missing or empty input $file"
  }
}
puts "handoff: $revision, step $step, from $build/final.odb"

if {$step eq "physical"} {
  read_db $build/final.odb
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]

  # Open the keep-out in the abstract
  # The database closes the keep-out on every layer to the block's own cells and wires. The top level places the
  # fuse bank there, so those obstructions are dropped in this session, which never saves the database.
  set keepout [list 0 0 [expr {round($keepout_width * $dbu)}] [expr {round($keepout_height * $dbu)}]]
  set opened 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $keepout} {
      odb::dbObstruction_destroy $obstruction
      incr opened
    }
  }
  if {!$opened} {
    utl::error FLW 141 "no keep-out obstruction found at $keepout"
  }
  puts "handoff: opened the keep-out on $opened layers for the abstract"

  # Write the abstract
  # Occupied layers are not bloated to the whole outline: that would close TopMetal2, which the block leaves to the
  # top level, and the keep-out.
  write_abstract_lef $out/brume.lef
  puts "handoff: wrote $out/brume.lef"

  # Write the netlist with its antenna diodes
  # The flow's own netlist leaves the diodes out, but the extraction names their pins. With that netlist OpenSTA
  # timed the 153 fF net of staging.plaintext_q[63] of commit 0eb5252 without its wire, and an SRAM data pin's hold
  # check read -0.077 ns where the database gives +0.667 ns.
  write_verilog -remove_cells $fill_cells $out/brume.v
  set file [open $out/brume.v]
  set diodes [regexp -all -line "^\\s*$antenna_cell " [read $file]]
  close $file
  puts "handoff: wrote $out/brume.v with $diodes antenna diodes"

  # Extract the route with the flow's rules
  # The rules hold one nominal model, which is the typical corner. Slow and fast take its capacitance scaled by
  # 1.12 and 0.88, as the flow's ECOs and sign-off do, and its resistance as it is.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  set nominal $out/brume_[corner_label typ].spef
  write_spef $nominal
  puts "handoff: wrote $nominal"

  # Scale the capacitance unit for slow and fast
  set file [open $nominal]
  set text [read $file]
  close $file
  if {[regexp -all -line {^\*C_UNIT 1 PF$} $text] != 1} {
    utl::error FLW 142 "$nominal does not state its capacitance unit as 1 PF on one line"
  }
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set spef $out/brume_[corner_label $corner].spef
    set file [open $spef w]
    puts -nonewline $file [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
    close $file
    puts "handoff: wrote $spef, capacitance scaled by $scale"
  }
  exit
}

if {$step in {func shift}} {
  # Write the SDC of a mode as read on the routed design
  set ::clock_tree_built 1
  read_db $build/final.odb
  read_timing {slow fast}
  read_constraints $step
  set sdc $out/brume_$step.sdc
  write_sdc -no_timestamp $sdc
  puts "handoff: wrote $sdc"
  exit
}
if {![regexp {^model_(slow|fast)$} $step -> corner]} {
  utl::error FLW 143 "unknown step $step"
}

# Read the routed design with one corner's extraction
# Each model is written in a session of its own with one corner loaded: with both loaded, a block's fast model
# can take the slow corner's clock-to-output, which hides hold misses at the top level.
set ::clock_tree_built 1
read_db $build/final.odb
read_timing $corner
set label [corner_label $corner]
set spef $out/brume_$label.spef
if {![file exists $spef]} {
  utl::error FLW 144 "missing $spef, which the physical step writes"
}
read_spef $spef

# Read the functional SDC without its driving cells
# The model would count the inputs' driving cell into every arc, and the top level gives its own drivers.
set file [open constraints/brume_func.sdc]
set text [read $file]
close $file
set dropped [regsub -all -line {^set_driving_cell .*$} $text "" text]
if {$dropped != 1} {
  utl::error FLW 147 "constraints/brume_func.sdc: $dropped set_driving_cell lines where 1 is expected"
}
set model_sdc $out/logs/brume_func_model_$label.sdc
set file [open $model_sdc w]
puts -nonewline $file $text
close $file
utl::teeStringBegin
read_sdc $model_sdc
set messages [utl::teeStringEnd]
set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $messages]
if {[llength $warnings]} {
  utl::error FLW 148 "$model_sdc: [llength $warnings] warnings, first: [lindex $warnings 0]"
}
puts "handoff: read $model_sdc, without the driving cell"

# Write the timing model
# The model takes the corner's name and conditions, since the tool copies the library's nominal conditions only
# from the first library read.
set library brume_func_$label
set model $out/$library.lib
write_timing_model -library_name $library -cell_name brume $model

set file [open $kit_ref/sg13g2_stdcell/lib/[dict get $corner_cells $corner].lib]
set header [read $file 20000]
close $file
if {![regexp {nom_voltage\s*:\s*([-0-9.]+)} $header -> voltage] || \
    ![regexp {nom_temperature\s*:\s*([-0-9.]+)} $header -> temperature]} {
  utl::error FLW 145 "no nominal conditions in the $corner cell library"
}
set conditions "Brume-CFG $revision revision, mode func, corner $corner ($label, SRAMs\
  [dict get $corner_macros $corner]), SPEF brume_$label.spef, clocks propagated, inputs without a driving cell"
set file [open $model]
set text [read $file]
close $file
set edits [regsub -line {^(\s*comment\s*:\s*)"";$} $text "\\1\"$conditions\";" text]
incr edits [regsub -line {^(\s*nom_voltage\s*:\s*)\S+;$} $text "\\1$voltage;" text]
incr edits [regsub -line {^(\s*nom_temperature\s*:\s*)\S+;$} $text "\\1$temperature;" text]
if {$edits != 3} {
  utl::error FLW 146 "$model: $edits of the 3 header lines found"
}
set file [open $model w]
puts -nonewline $file $text
close $file
puts "handoff: wrote $model, $voltage V, $temperature C"
