# Clock gates under case analysis

# Find the clock gate pins that the mode holds high
# OpenSTA passes no rising edge through the kit's ICG view while ENA or SE is held high, so a chip team
# timing the block flat would see no clock behind such a gate. Each port that holds one is moved to its
# other loads below. Left free, the gate passes the clock and adds only its enable check.
set held_pins {}
set held_gates {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] in {ENA SE} && [sta::pin_sim_logic_value $pin] eq "1"} {
      lappend held_pins $pin
      dict set held_gates [get_full_name $gate] 1
    }
  }
}
puts "handoff: $::env(HANDOFF_MODE) holds [llength $held_pins] enable pins of [dict size $held_gates] clock gates high"

# Note every pin between those and the ports that hold them
set gate_cone {}
set held_ports {}
if {[llength $held_pins]} {
  foreach pin [get_fanin -to $held_pins -flat -trace_arcs all] {
    dict set gate_cone [get_full_name $pin] 1
    if {[$pin is_top_level_port] && [sta::pin_sim_logic_value $pin] in {0 1}} {
      lappend held_ports [get_full_name $pin]
    }
  }
}

# Find the reason that the constraints give for holding a port
proc port_reason {port} {
  foreach source $::handoff_sources {
    regexp {^(.*):(\d+)$} $source -> path number
    set stream [open $path]
    set lines [split [read $stream] \n]
    close $stream
    if {![regexp "^\\s*set_case_analysis\\s.*get_ports\\s+\{?$port\}?\\s*\]" [lindex $lines $number-1]]} continue
    set reason {}
    for {set index [expr {$number - 2}]} {$index >= 0} {incr index -1} {
      set text [string trim [lindex $lines $index]]
      if {![string match #* $text]} break
      set reason [linsert $reason 0 $text]
    }
    return $reason
  }
  error "no set_case_analysis holds $port in the mode's constraints"
}

# Collect the loads of a pin, through buffers and inverters, that lie off the way to a held gate
proc hold_loads {pin holds_name free_name} {
  upvar 1 $holds_name holds $free_name free
  foreach net [get_nets -of_objects $pin] {
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set name [get_full_name $load]
      set cell [get_property [get_cells -of_objects $load] liberty_cell]
      if {![dict exists $::gate_cone $name]} {
        dict lappend holds [sta::pin_sim_logic_value $load] $name
      } elseif {[$cell is_buffer] || [$cell is_inverter]} {
        hold_loads [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"] holds free
      } else {
        lappend free $name
      }
    }
  }
}

# Move each such port's case value to its loads
set gates_sdc [file rootname $::env(HANDOFF_OUT)]_gates.sdc
set stream [open $gates_sdc w]
puts $stream "# Case values moved off the clock gates' enables"
foreach port $held_ports {
  set holds {}
  set free {}
  hold_loads [get_ports $port] holds free
  set reason [port_reason $port]
  set gates [lsort [dict keys $held_gates]]
  unset_case_analysis [get_ports $port]
  dict for {value pins} $holds {
    puts $stream ""
    puts $stream [join $reason \n]
    puts $stream "# Held at [llength $pins] of its loads, as the port sets them, and not at the port itself: [llength $free] loads that lead to ENA or SE of"
    puts $stream "# [llength $gates] clock gates ([join [lrange $gates 0 2] {, }][expr {[llength $gates] > 3 ? ", ..." : ""}]) are left free, because OpenSTA passes"
    puts $stream "# no rising edge through the kit's ICG view while either pin is held high."
    puts $stream "set_case_analysis $value \[get_pins {[join $pins]}\]"
  }
  puts "handoff: $port is held at [llength [concat {*}[dict values $holds]]] loads and left free at [llength $free] loads"
}
close $stream
source $gates_sdc

# Check that no clock gate is held any more
set still 0
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] in {ENA SE} && [sta::pin_sim_logic_value $pin] eq "1"} {
      incr still
      puts "handoff: [get_full_name $pin] is still held high"
    }
  }
}
puts "handoff: wrote $gates_sdc, $still clock gate pins still held high"
