# Clocked registers of one hand-off mode

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design vologda_cfo

# Read the mode's constraints
set mode $::env(HANDOFF_MODE)
set sdc $::env(HANDOFF_SDC)
puts "clocks: reading $sdc ($mode mode)"
if {[catch {read_sdc $sdc} message]} {
  puts "clocks: FAIL, $sdc does not read: $message"
  exit 1
}

# Find the clock pins and active edges of each register cell from its setup checks
# all_registers -clock_pins names one pin per cell, which would miss a two-clock macro's write clock.
proc register_clocks {cell} {
  set found {}
  foreach arcs [$cell timing_arc_sets] {
    if {[$arcs role] ne "setup"} continue
    foreach arc [$arcs timing_arcs] {
      dict set found [[$arcs from] name] [$arc from_edge_name] 1
    }
  }
  return $found
}

# Check that a clock edge of the right sense reaches every register clock pin
set cell_clocks {}
set pins 0
set spare_flops 0
set clocked {}
set unclocked {}
foreach register [all_registers] {
  set cell [get_property $register liberty_cell]
  set name [get_name $cell]
  if {![dict exists $cell_clocks $name]} {
    dict set cell_clocks $name [register_clocks $cell]
  }
  foreach pin [get_pins -of_objects $register] {
    set port [get_property $pin lib_pin_name]
    if {![dict exists $cell_clocks $name $port]} continue
    set clocks [lsort [lmap clock [get_property $pin clocks] { get_name $clock }]]
    # A spare flop's clock is tied low until an ECO uses it
    if {[string match spare_* [get_full_name $register]] && [llength $clocks] == 0} {
      incr spare_flops
      continue
    }
    incr pins
    set missing {}
    foreach edge [dict keys [dict get $cell_clocks $name $port]] {
      if {![llength $clocks] || [get_property $pin arrival_max_$edge] eq "-INF"} {
        lappend missing $edge
      }
    }
    if {[llength $missing]} {
      lappend unclocked "[get_full_name $pin] ([join $missing /] edge missing; clocks: [expr {[llength $clocks] ? [join $clocks] : "none"}])"
    } else {
      dict incr clocked [join $clocks +]
    }
  }
}

# Write the report
set stream [open $::env(HANDOFF_REPORT) w]
puts $stream "mode $mode"
puts $stream "constraints $sdc"
puts $stream "register_clock_pins $pins"
dict for {clocks count} $clocked {
  puts $stream "clocked $clocks $count"
}
puts $stream "unclocked [llength $unclocked]"
foreach line $unclocked {
  puts $stream "  $line"
}
close $stream

# Give the counts and the verdict
dict for {clocks count} $clocked {
  puts "clocks: $mode: $count register clock pins on $clocks"
}
foreach line [lrange $unclocked 0 9] {
  puts "clocks: $mode: no clock at $line"
}
if {$pins == 0} {
  puts "clocks: FAIL, $mode: no register clock pin found in $::env(HANDOFF_NETLIST)"
  exit 1
}
if {[llength $unclocked]} {
  puts "clocks: FAIL, $mode: [llength $unclocked] of $pins register clock pins get no clock edge from $sdc"
  exit 1
}
puts "clocks: $mode: every one of $pins register clock pins is clocked by $sdc, and $spare_flops spare flops have their clock tied"
