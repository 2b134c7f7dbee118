# Clock tree helpers

# Read a pin's latest rising clock arrival at one corner
# The timer keeps one path per corner and clock edge at the pin. Its tag names the corner second and the clock
# fourth, followed by the clock's edge and whether it is propagated.
# Arrivals are read only once the timing is up to date, which a slack search ensures.
proc clock_arrival {pin corner clock} {
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    set tag [split [$path tag]]
    if {[lindex $tag 1] ne $corner || [lindex $tag 3] ne $clock || [lrange $tag 4 6] ne {^ (clock prop)}} continue
    set time [$path arrival]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  return $latest
}

# Find a net's driver
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Read the mean, least and greatest clock arrival of a clock's registers at one corner
# Clock gates and SRAMs are no registers here. The spread bounds the skew between any two registers.
proc register_arrivals {clock corner} {
  set times {}
  foreach pin [get_pins -of_objects [all_registers -cells -edge_triggered] -filter "name == CLK"] {
    if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set time [clock_arrival $pin $corner $clock]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    utl::error FLW 50 "no register of $clock has a propagated arrival at $corner"
  }
  return [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
}

