# Clock tree check

source flow/setup.tcl
source flow/clock.tcl

set corner $::env(CHECK_CORNER)
set database $::env(CHECK_ODB)
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set failures 0

# Report a failure
proc fail {text} {
  global failures
  incr failures
  puts "check: FAIL $text"
}

# Format seconds in nanoseconds
proc ns {seconds} {
  return [format %.3f [expr {$seconds * 1e9}]]
}

# Check inputs
if {$corner ni {slow fast}} {
  utl::error FLW 110 "corner $corner is neither slow nor fast"
}
foreach file [list $database {*}$spef] {
  if {![file readable $file]} {
    utl::error FLW 111 "$file is missing"
  }
}

# Load the database with one corner
# Each session loads one corner, since with several loaded the timer mixes their clock latencies.
puts "check: reading $database at the $corner corner"
read_db $database
read_timing $corner
set ::clock_tree_built 1
read_constraints func
set_parasitics_and_layers
set scene [lindex [sta::scenes] 0]

# Choose parasitics
set routed_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[llength [$net getGuides]]} {
    incr routed_nets
  }
}
if {$spef ne ""} {
  read_spef $spef
  puts "check: parasitics extracted, from $spef"
} elseif {$routed_nets} {
  estimate_parasitics -global_routing
  puts "check: parasitics estimated from the global route of $routed_nets nets"
} else {
  estimate_parasitics -placement
  puts "check: parasitics estimated from placement, since the database holds no global route"
}

# Check that every clock is propagated
foreach clock {core_clk cfg_clk hclk} {
  if {![get_property [get_clocks $clock] is_propagated]} {
    fail "$clock is not propagated"
  }
}

# Measure insertion delay and register skew
# The spread of the registers' latest rising arrivals bounds the skew of every register pair.
set skew_limit 150e-12
foreach clock {core_clk cfg_clk hclk} {
  puts "check: reading the clock arrivals of $clock"
  if {[catch {register_arrivals $clock $scene} figures]} {
    fail "$clock: no arrival read ($figures)"
    continue
  }
  lassign $figures mean least greatest count
  set skew [expr {$greatest - $least}]
  puts "check: $corner: $clock insertion delay mean [ns $mean] ns, least [ns $least] ns, greatest [ns $greatest] ns over $count registers"
  set text "$corner: $clock register skew [ns $skew] ns"
  if {$clock ne "core_clk"} {
    puts "check: info $text"
  } elseif {$skew > $skew_limit} {
    fail "$text, over the specification's [ns $skew_limit] ns"
  } else {
    puts "check: ok   $text, within the specification's [ns $skew_limit] ns"
  }
  if {$clock eq "core_clk"} {
    set register_mean $mean
  }
}

# Set the SRAM clock advance window
# The specification asks for about 0.8 ns at the slow corner and about 0.4 ns at the fast one and gives no bounds,
# so this window is the project's own.
if {$corner eq "slow"} {
  set advance_least 0.6e-9
  set advance_greatest 1.0e-9
  set window "[ns $advance_least] to [ns $advance_greatest] ns"
} else {
  set window "over 0 ns"
}
puts "check: $corner: SRAM clock advance window $window, the project's own"

# Measure the SRAM clock advance
set srams [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
if {![llength $srams]} {
  fail "no SRAM in the database"
}
if {![info exists register_mean]} {
  fail "SRAM clock advance: no core_clk register mean to measure from"
  set srams {}
}
set advances {}
foreach sram $srams {
  set name [get_full_name $sram]
  set arrival [clock_arrival [get_pins $name/A_CLK] $scene core_clk]
  if {$arrival eq ""} {
    fail "$name/A_CLK has no propagated core_clk arrival"
    continue
  }
  set advance [expr {$register_mean - $arrival}]
  lappend advances $advance
  set text "$corner: SRAM clock advance [ns $advance] ns at $name"
  if {$corner eq "slow"} {
    set outside [expr {$advance < $advance_least || $advance > $advance_greatest}]
  } else {
    set outside [expr {$advance <= 0}]
  }
  if {$outside} {
    fail "$text, outside $window"
  } else {
    puts "check: ok   $text"
  }
}
if {[llength $advances]} {
  puts "check: $corner: SRAM clock advance least [ns [tcl::mathfunc::min {*}$advances]] ns, greatest [ns [tcl::mathfunc::max {*}$advances]] ns over [llength $advances] SRAMs"
}

# Time the request reset through the request registers' clear
# The request registers of the control crossing clear just after the core_clk edge at which their reset
# synchronizer asserts, and the action register samples them at the next edge. OpenSTA searches no clear arc
# unless asked, so sign-off times only the reset's recovery at those registers, and this check times the clear
# through to the action register. Synthesis names the action register after its outputs, and the repairs can
# clone the reset register. CHECK_CLEAR_ARCS=0 leaves the search off, for a run that must fail.
set clear_search [expr {[info exists ::env(CHECK_CLEAR_ARCS)] ? $::env(CHECK_CLEAR_ARCS) : 1}]
set sta_preset_clear_arcs_enabled $clear_search
set reset_registers [get_cells -quiet {control_sync.request_reset.stage2_q*}]
set action_registers [get_cells -quiet {control_sync.rollback_request* clear_counts_request*}]
if {![llength $reset_registers] || [llength $action_registers] != 2} {
  fail "found [llength $reset_registers] request reset registers and [llength $action_registers] action registers, not at least 1 and 2"
} else {
  foreach side {max min} {
    set paths [find_timing_paths -from $reset_registers -to $action_registers -path_delay $side \
      -group_path_count 10 -endpoint_path_count 1]
    set text "$corner: request reset through the clear to the action register"
    if {![llength $paths]} {
      fail "$text: no $side path, with the clear arc search at $clear_search"
      continue
    }
    set worst [tcl::mathfunc::min {*}[lmap path $paths {$path slack}]]
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    if {$worst < 0} {
      fail "$text, $check slack [ns $worst] ns over [llength $paths] paths"
    } else {
      puts "check: ok   $text, $check slack [ns $worst] ns over [llength $paths] paths"
    }
  }
}

# Report the verdict
if {$failures} {
  puts "check: $corner: $failures checks failed"
  exit 1
}
puts "check: $corner: every check passed"
