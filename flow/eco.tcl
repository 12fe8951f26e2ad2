# ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_SCRIPTS)/clock_domains.tcl
load_design $::env(ECO_START_DB) $::env(ECO_START_SDC)
set_dont_use $::env(DONT_USE_CELLS)
if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne ""} {
  source $::env(LAYOUT_SETTINGS)
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set ::eco_nets [dict create]
set ::eco_cells {}
set ::eco_flops {}
set ::eco_clocks [dict create]
set ::eco_old_nets {}
set ::eco_touched [dict create]
set ::eco_links {}

proc eco_error {message} {
  error "eco: $message"
}

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::eco_touched [$net getName] $net
  }
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    eco_error "no cell $name"
  }
  return $inst
}

proc is_repeater {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Move a pin to another net, lifting the cell's dont_touch for the edit alone
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  if {$net ne ""} {
    $iterm connect $net
  }
  $inst setDoNotTouch $kept
}

# Take a port's value behind its input buffer and hold cells
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    eco_error "no port $name"
  }
  set net [$bterm getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || ![is_repeater [[lindex $loads 0] getInst]]} {
      return $net
    }
    set net [[[[lindex $loads 0] getInst] getFirstOutput] getNet]
  }
  return $net
}

# One tie cell of each value serves the edit
proc tie_net {value} {
  set name [expr {$value ? "eco_tie_high" : "eco_tie_low"}]
  set block [ord::get_db_block]
  set net [$block findNet ${name}_net]
  if {$net ne "NULL"} {
    return $net
  }
  set master [expr {$value ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$inst getFirstOutput] connect $net
  lappend ::eco_cells $inst
  return $net
}

# Resolve a reference of the edit script to a net of the database
proc eco_net {reference} {
  lassign $reference kind value
  switch $kind {
    net {
      if {![dict exists $::eco_nets $value]} {
        dict set ::eco_nets $value [odb::dbNet_create [ord::get_db_block] $value]
      }
      return [dict get $::eco_nets $value]
    }
    pin {
      set slash [string last / $value]
      set iterm [[find_inst [string range $value 0 [expr {$slash - 1}]]] findITerm [string range $value [expr {$slash + 1}] end]]
      if {$iterm eq "NULL"} {
        eco_error "no pin $value"
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] eco_net_[string map {/ _ . _ [ _ ] _ $ _} $value]]
        $iterm connect $net
      }
      touch $net
      return $net
    }
    port {
      set net [port_net $value]
      touch $net
      return $net
    }
    tie {
      return [tie_net $value]
    }
  }
  eco_error "cannot read reference $reference"
}

# Add a gate of a copied cone
proc eco_cell {name master pins} {
  set master_object [[ord::get_db] findMaster $master]
  if {$master_object eq "NULL"} {
    eco_error "no cell type $master"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master_object $name]
  foreach pair $pins {
    lassign $pair pin reference
    [$inst findITerm $pin] connect [eco_net $reference]
  }
  lappend ::eco_cells $inst
}

# Add a new register as a scan flop, clocked and stitched later
# The database keeps brackets in names escaped, as the start's registers show.
proc eco_flop {name master d_reference output clock} {
  set name [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    eco_error "cannot create $name"
  }
  [$inst findITerm D] connect [eco_net $d_reference]
  [$inst findITerm QN] connect [eco_net [list net $output]]
  dict set ::eco_clocks $name $clock
  lappend ::eco_cells $inst
  lappend ::eco_flops $inst
}

# Give a register of the start the cone of the patched RTL
proc eco_rewire {name d_reference} {
  set d_pin [[find_inst $name] findITerm D]
  lappend ::eco_old_nets [$d_pin getNet]
  reconnect $d_pin [eco_net $d_reference]
  puts "eco_edit: $name takes its new cone"
}

# Tell whether a cell is row fill, the flow's or an earlier ECO's
proc is_fill {inst} {
  return [expr {[[$inst getMaster] getName] in $::env(ROW_FILL_CELLS)}]
}

proc pin_point {iterm} {
  set inst [$iterm getInst]
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    return ""
  }
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Tell whether a pin is a flip-flop's clock, the sink of a clock leaf
# A clock gate is no sink: the tree drives its leaf early to make up for the gate.
proc flop_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK" &&
                ![string match ICG* [$master getName]]}]
}

# Find the leaves of a clock below a net, with the places of their sinks
proc clock_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set sinks {}
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} {
        if {[[$inst getFirstOutput] getNet] ne "NULL"} {
          lappend pending [[$inst getFirstOutput] getNet]
        }
      } elseif {[flop_clock $iterm]} {
        lappend sinks [pin_point $iterm]
      }
    }
    if {[llength $sinks] > 0} {
      lappend leaves [list $current $sinks]
    }
  }
  return $leaves
}

# Input ports that carry no data
# Clocks and resets are timed as clocks and crossings, each mode holds scan_en and
# test_mode by case analysis, and test_capture's hold is a false path into the
# controllers' synchronizers, so no later clock can cost their hold. Every other
# input counts as data: adc_*, cfg_*, and scan_in* through the flops' scan mux.
set ::control_ports {clk_adc clk_dsp clk_cfg scan_clk rst_adc_n rst_dsp_n rst_cfg_n scan_en test_mode test_capture}

# Tell whether a net's combinational fan-in reaches a data input port
# The walk stops at registers, clock gates, macros and tie cells. Each net whose whole
# cone was searched in vain is remembered, so the registers of one leaf share the work.
proc data_cone {net} {
  set pending [list $net]
  set visited [dict create]
  while {[llength $pending] > 0} {
    set current [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $visited $current] || [info exists ::no_data_cone($current)]} {
      continue
    }
    dict set visited $current 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "INPUT" && [$bterm getName] ni $::control_ports} {
        return 1
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock] || [string match TIE* [$master getName]]} {
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend pending [$input getNet]
        }
      }
    }
  }
  foreach current [dict keys $visited] {
    set ::no_data_cone($current) 1
  }
  return 0
}

# Tell whether a register takes its data from an input port
# A leaf that clocks such a register is kept as it is, because a later clock there
# costs the port's hold. Data reaches a scan flop on D or, through its scan mux, on SI.
proc port_register {iterm} {
  set inst [$iterm getInst]
  foreach pin {D SI} {
    set data [$inst findITerm $pin]
    if {$data ne "NULL" && [$data getNet] ne "NULL" && [data_cone [$data getNet]]} {
      return 1
    }
  }
  return 0
}

# Release 1.2's rule, which saw only a D pin driven by a port through buffers
# The leaf check reports it beside the rule above, and its bad case must fail with it.
proc port_register_direct {iterm} {
  set d_pin [[$iterm getInst] findITerm D]
  if {$d_pin eq "NULL" || [$d_pin getNet] eq "NULL"} {
    return 0
  }
  return [string match *dbBTerm [net_source [$d_pin getNet]]]
}

set ::leaf_rule port_register
if {[info exists ::env(ECO_LEAF_RULE)] && $::env(ECO_LEAF_RULE) eq "direct"} {
  set ::leaf_rule port_register_direct
}

# Tell whether a leaf clocks a register that takes its data from a port
proc port_leaf {net {rule ""}} {
  if {$rule eq ""} {
    set rule $::leaf_rule
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [flop_clock $iterm] && [$rule $iterm]} {
      return 1
    }
  }
  return 0
}

# Check the leaf rule on the start database and stop
# Every register that ECO_LEAF_CHECK names must count as a port register, and its
# leaf as a leaf to keep. ECO_LEAF_CUT names registers whose D pin is tied low first,
# which cuts their cone from the port, and the check must then fail.
if {[info exists ::env(ECO_LEAF_CHECK)] && $::env(ECO_LEAF_CHECK) ne ""} {
  set start_path $::env(RESULTS_DIR)/$::env(ECO_START_DB)
  if {[file type $start_path] eq "link"} {
    set start_path [file readlink $start_path]
  }
  puts "eco: leaf rule $::leaf_rule on $start_path"
  if {[info exists ::env(ECO_LEAF_CUT)]} {
    foreach pattern $::env(ECO_LEAF_CUT) {
      foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
          reconnect [$inst findITerm D] [tie_net 0]
          puts "eco: [$inst getName] D tied low, cut from its cone"
        }
      }
    }
  }

  # Count the leaves that each rule keeps
  set leaves [dict create]
  foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && [$clock getNet] ne "NULL" && [flop_clock $clock]} {
      dict set leaves [[$clock getNet] getName] [$clock getNet]
    }
  }
  set direct 0
  set traced 0
  dict for {name net} $leaves {
    incr direct [port_leaf $net port_register_direct]
    incr traced [port_leaf $net port_register]
  }
  puts "eco: [dict size $leaves] clock leaves, $direct kept by release 1.2's rule, $traced by the traced cone"

  # Check each named register and its leaf
  set failed 0
  foreach pattern $::env(ECO_LEAF_CHECK) {
    set found 0
    foreach inst [$block getInsts] {
      if {![string match $pattern [$inst getName]] || [$inst findITerm CLK] eq "NULL"} {
        continue
      }
      incr found
      set clock [$inst findITerm CLK]
      set leaf [$clock getNet]
      set register [$::leaf_rule $clock]
      set kept [port_leaf $leaf]
      puts [format "eco: %s on %s: port register %s, leaf kept %s (release 1.2's rule: %s, %s)" \
        [$inst getName] [$leaf getName] [expr {$register ? "yes" : "no"}] [expr {$kept ? "yes" : "no"}] \
        [expr {[port_register_direct $clock] ? "yes" : "no"}] \
        [expr {[port_leaf $leaf port_register_direct] ? "yes" : "no"}]]
      if {!$register || !$kept} {
        incr failed
      }
    }
    if {$found == 0} {
      eco_error "no register matches $pattern"
    }
  }
  if {$failed > 0} {
    eco_error "$failed named registers or their leaves not kept by $::leaf_rule"
  }
  puts "eco: leaf rule check passed"
  exit
}

# Stitch each new register behind the nearest scan flop of its domain
proc first_scan_input {net} {
  set pending [list $net]
  while {[llength $pending] > 0} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && [[$inst getFirstOutput] getNet] ne "NULL"} {
        lappend pending [[$inst getFirstOutput] getNet]
      }
    }
  }
  return ""
}

# Count every chain from its scan input to its scan output
proc chain_report {} {
  set block [ord::get_db_block]
  for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set count 0
    set domain ""
    while {1} {
      set next [first_scan_input $net]
      if {$next eq ""} {
        break
      }
      if {$count == 0} {
        set domain [clock_domain [$next getInst]]
      }
      incr count
      if {$count > 100000} {
        eco_error "chain $index does not end"
      }
      set net [[[$next getInst] findITerm QN] getNet]
    }
    puts "scan_stitch: chain scan_in\[$index\] to scan_out\[$index\], $domain, $count flops"
  }
}

# Tell whether a cell differs from the start: new, resized or moved
proc changed_cell {inst} {
  set name [$inst getName]
  if {![dict exists $::start_cells $name]} {
    return new
  }
  lassign [dict get $::start_cells $name] master x y
  if {[[$inst getMaster] getName] ne $master} {
    return resized
  }
  lassign [$inst getLocation] new_x new_y
  if {$new_x != $x || $new_y != $y} {
    return moved
  }
  return ""
}

# Legalize the new and resized cells, with every other start cell locked
proc legalize_changed {} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [changed_cell $inst] ni {new resized}} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Worst slacks of each scene, in ps
proc slack_figures {} {
  set figures {}
  foreach scene {slow fast shift_slow shift_fast} {
    lappend figures $scene [sta::worst_slack -max -corner $scene] [sta::worst_slack -min -corner $scene]
  }
  lappend figures tns [sta::total_negative_slack -max -corner slow]
  return $figures
}

proc report_slacks {label figures} {
  foreach {scene setup hold} [lrange $figures 0 end-2] {
    puts [format "eco: slack %s, %-10s setup %+7.1f ps, hold %+7.1f ps" $label $scene $setup $hold]
  }
}

# List the pins of a net, so that a changed net shows
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Keep the start cells, their places and the pins of each net
set ::start_cells [dict create]
foreach inst [$block getInsts] {
  if {![is_fill $inst]} {
    dict set ::start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient]]
  }
}
set start_cells $::start_cells
set start_pins [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set start_pins [$net getName] [net_pins $net]
  }
}
puts "eco: [dict size $start_cells] cells and [dict size $start_pins] nets at the start, fill aside"

# Time the flow's mode and shift together
# The first mode replaces the default one, so the flow's mode reads its constraints
# again. Repair then sees the four scenes, whichever mode is current.
set ::clock_tree_built 1
set_mode flow
source $::env(FLOW_CONSTRAINTS)
set_mode shift
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
set ::SIGNOFF_MODE shift
source $::env(FLOW_CONSTRAINTS)
unset ::SIGNOFF_MODE
set_propagated_clock [all_clocks]
set_mode flow
set_propagated_clock [all_clocks]

# Count the drivers without parasitics
proc unannotated {} {
  with_output_to_variable text {report_parasitic_annotation}
  if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
    eco_error "cannot read the parasitic annotation report"
  }
  return $count
}

# Read the extracted parasitics of the start layout where given, else estimate them
# Nets that the stage changes are estimated from their global routes, so the
# estimate is made first and the SPEF then replaces it on every net it holds. A SPEF
# that leaves more drivers bare than the estimate does is of another layout.
set spef_files $::env(ECO_SPEF_FILES)
switch [llength $spef_files] {
  0 {
    set spef_slow ""
    set spef_fast ""
  }
  1 {
    set spef_slow [lindex $spef_files 0]
    set spef_fast $spef_slow
  }
  2 {
    lassign $spef_files spef_slow spef_fast
  }
  default {
    eco_error "ECO_SPEF gives [llength $spef_files] files, not one or two"
  }
}
if {$spef_slow ne ""} {
  foreach spef [lsort -unique [list $spef_slow $spef_fast]] {
    if {![file isfile $spef]} {
      eco_error "no SPEF file $spef"
    }
    read_spef $spef
    set bare [unannotated]
    puts "eco: $spef leaves $bare drivers without parasitics"
    lappend spef_bare $bare
  }
}
source $::env(FLOW_SCRIPTS)/layer_rc.tcl
estimate_parasitics -global_routing
set estimate_bare [unannotated]
if {$spef_slow ne ""} {
  foreach bare $spef_bare {
    if {$bare > $estimate_bare} {
      eco_error "a SPEF leaves $bare drivers without parasitics, the global routes $estimate_bare: it is not of this layout"
    }
  }
  foreach {scene spef} [list slow $spef_slow fast $spef_fast shift_slow $spef_slow shift_fast $spef_fast] {
    read_spef -corner $scene $spef
  }
  puts "eco: timing on $spef_slow at SS and $spef_fast at FF, changed nets on their global routes"
} else {
  puts "eco: timing on the global routes"
}

# Time the start layout
set slack_before [slack_figures]
report_slacks before $slack_before

# Lift the row fill, and remember it to put back what the changed cells leave free
set fillers {}
foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}
puts "eco: [llength $fillers] fill cells lifted"

# Route as the flow's global route does
if {[info exists ::env(FASTROUTE_TCL)] && $::env(FASTROUTE_TCL) ne ""} {
  source $::env(FASTROUTE_TCL)
} else {
  source $::env(PLATFORM_DIR)/fastroute.tcl
}
source $::env(FLOW_SCRIPTS)/route_layers.tcl
global_route -start_incremental

# Apply the functional edit, where one is given
set edits ""
if {[info exists ::env(ECO_EDITS)]} {
  set edits $::env(ECO_EDITS)
}
if {$edits ne ""} {
  source $edits
  puts "eco: [llength $::eco_cells] cells added by $edits, [llength $::eco_flops] of them registers"

  # Sweep the logic that the replaced cones leave without loads
  set removed 0
  set pending [lmap net $::eco_old_nets {$net getName}]
  while {[llength $pending] > 0} {
    set net [$block findNet [lindex $pending 0]]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]] > 0} {
      continue
    }
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0} {
      continue
    }
    if {$driver ne "" && ![[$driver getMaster] isSequential] && ![[$driver getMaster] isBlock]
        && ![string match ICG* [[$driver getMaster] getName]]} {
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend pending [[$iterm getNet] getName]
          touch [$iterm getNet]
        }
      }
      puts "eco_edit: removed [$driver getName] ([[$driver getMaster] getName])"
      odb::dbInst_destroy $driver
      incr removed
    }
    dict unset ::eco_touched [$net getName]
    odb::dbNet_destroy $net
  }
  puts "eco: $removed cells of the replaced cones removed"

  # Start each new cell at the centre of the placed pins it joins
  set new_names [dict create]
  foreach inst $::eco_cells {
    dict set new_names [$inst getName] 1
  }
  set positions [dict create]
  for {set round 0} {$round < 12} {incr round} {
    foreach inst $::eco_cells {
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        foreach other [$net getITerms] {
          set other_name [[$other getInst] getName]
          if {$other_name eq [$inst getName]} {
            continue
          }
          if {[dict exists $new_names $other_name]} {
            if {[dict exists $positions $other_name]} {
              lassign [dict get $positions $other_name] x y
            } else {
              continue
            }
          } else {
            set point [pin_point $other]
            if {$point eq ""} {
              continue
            }
            lassign $point x y
          }
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
      }
      if {$count > 0} {
        dict set positions [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      }
    }
  }
  foreach inst $::eco_cells {
    if {![dict exists $positions [$inst getName]]} {
      eco_error "[$inst getName] joins no placed cell"
    }
    lassign [dict get $positions [$inst getName]] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
  }

  # Hang each new register on the nearest leaf of its clock
  # No leaf that clocks a port register takes one, and no leaf more than ECO_LEAF_SINKS.
  set leaf_cache [dict create]
  set leaf_load [dict create]
  foreach inst $::eco_flops {
    set clock [dict get $::eco_clocks [$inst getName]]
    if {![dict exists $leaf_cache $clock]} {
      set leaves {}
      foreach leaf [clock_leaves [eco_net $clock]] {
        lassign $leaf net sinks
        lappend leaves [list $net $sinks [port_leaf $net]]
      }
      dict set leaf_cache $clock $leaves
    }
    lassign [dict get $positions [$inst getName]] x y
    set choice ""
    foreach pass {0 1} {
      set best ""
      set best_distance 0
      foreach leaf [dict get $leaf_cache $clock] {
        lassign $leaf net sinks ports
        if {($pass == 0 && $ports) || ([dict exists $leaf_load [$net getName]] &&
            [dict get $leaf_load [$net getName]] >= $::env(ECO_LEAF_SINKS))} {
          continue
        }
        set sum_x 0.0
        set sum_y 0.0
        foreach point $sinks {
          set sum_x [expr {$sum_x + [lindex $point 0]}]
          set sum_y [expr {$sum_y + [lindex $point 1]}]
        }
        set distance [expr {abs($sum_x / [llength $sinks] - $x) + abs($sum_y / [llength $sinks] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
      if {$best ne "" && $choice eq ""} {
        set choice [list $best $best_distance]
      }
    }
    if {$choice eq ""} {
      eco_error "no clock leaf below $clock for [$inst getName]"
    }
    lassign $choice best best_distance
    [$inst findITerm CLK] connect $best
    dict incr leaf_load [$best getName]
    touch $best
    puts [format "eco_edit: %s on %s, %.1f um from its sinks" [$inst getName] [$best getName] [expr {$best_distance / $dbu}]]
  }

  # String each domain's new registers in the order of a short walk, and insert
  # the string behind the scan flop of that domain nearest its first register
  # The links inside a string join registers that stand close on near clock leaves.
  set scan_flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $new_names [$inst getName]]} {
      lappend scan_flops [list $inst [clock_domain $inst] {*}[pin_point [$inst findITerm QN]]]
    }
  }
  set strings [dict create]
  foreach inst $::eco_flops {
    set domain [clock_domain $inst]
    if {$domain eq ""} {
      eco_error "[$inst getName] has no single functional clock"
    }
    dict lappend strings $domain $inst
  }
  dict for {domain members} $strings {
    set order {}
    lassign [dict get $positions [[lindex $members 0] getName]] x y
    while {[llength $members] > 0} {
      set best 0
      set best_distance -1
      for {set index 0} {$index < [llength $members]} {incr index} {
        lassign [dict get $positions [[lindex $members $index] getName]] member_x member_y
        set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
      set inst [lindex $members $best]
      set members [lreplace $members $best $best]
      lappend order $inst
      lassign [dict get $positions [$inst getName]] x y
    }

    # Find the insertion point nearest the first register
    lassign [dict get $positions [[lindex $order 0] getName]] x y
    set best ""
    set best_distance 0
    foreach entry $scan_flops {
      lassign $entry flop flop_domain flop_x flop_y
      if {$flop_domain ne $domain} {
        continue
      }
      set next [first_scan_input [[$flop findITerm QN] getNet]]
      if {$next eq ""} {
        continue
      }
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $flop
        set best_next $next
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      eco_error "no scan flop of $domain to stitch the new registers behind"
    }

    # Stitch the string between the flop and its successor
    set link [$best_next getNet]
    set enable [[$best findITerm SE] getNet]
    foreach inst $order {
      [$inst findITerm SI] connect $link
      [$inst findITerm SE] connect $enable
      lappend ::eco_links [$inst findITerm SI]
      touch $link
      set link [[$inst findITerm QN] getNet]
    }
    reconnect $best_next $link
    lappend ::eco_links $best_next
    touch $link
    touch $enable
    puts [format "eco: %d new %s registers stitched behind %s, %.1f um away" [llength $order] $domain \
      [$best getName] [expr {$best_distance / $dbu}]]
  }
  chain_report
  legalize_changed
}

# Give each input port that ECO_HOLD_PORTS names a hold cell in front of its register
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
foreach port $::env(ECO_HOLD_PORTS) {
  set loads {}
  foreach iterm [[port_net $port] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    eco_error "$port reaches [llength $loads] register inputs"
  }
  set flop [[lindex $loads 0] getInst]
  set name eco_hold_[string map {[ _ ] {}} $port]
  lassign [pin_point [lindex $loads 0]] x y
  insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins [get_pins [$flop getName]/D] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name ${name}_net
  puts "eco: $name in front of [$flop getName]"
}
set_dont_use $delay_cells

# Hold the clock trees during repair
# The routed trees set the skew and the port budgets, so no clock buffer or clock net
# is sized, moved or buffered.
set clock_held {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  if {![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend clock_held $net
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![[$iterm getInst] isDoNotTouch]} {
      [$iterm getInst] setDoNotTouch 1
      lappend clock_held [$iterm getInst]
    }
  }
}
puts "eco: [llength $clock_held] clock nets and buffers held"

# Repair slew in both modes, with the clock trees held
# The timer gives a net that case analysis holds no slew of its own, and every mode
# holds scan_en, so its tree is repaired with scan_en free in the flow's mode. Held, an
# INVx2 of the tree drove 14 inverters with 326 ps of slew at SS in sign-off, where the
# flow read 80 ps.
set ::env(SETUP_SLACK_MARGIN) $::env(ECO_SETUP_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(ECO_HOLD_MARGIN)
set_mode flow
unset_case_analysis [get_ports scan_en]
repair_design_helper
set_case_analysis 0 [get_ports scan_en]

# Repair setup and hold only where an end misses its margin
# The layout tool's hold repair also pads ends that meet the margin narrowly, which
# an ECO with nothing to mend should not pay for.
set worst_setup Inf
set worst_hold Inf
foreach {scene setup hold} [lrange [slack_figures] 0 end-2] {
  set worst_setup [expr {min($worst_setup, $setup)}]
  set worst_hold [expr {min($worst_hold, $hold)}]
}
if {$worst_setup < $::env(ECO_SETUP_MARGIN)} {
  repair_timing_helper -setup
} else {
  puts [format "eco: setup %+.1f ps meets the margin of %s ps, no setup repair" $worst_setup $::env(ECO_SETUP_MARGIN)]
}
if {$worst_hold < $::env(ECO_HOLD_MARGIN)} {
  unset_dont_use $delay_cells
  repair_timing_helper -hold
  set_dont_use $delay_cells
} else {
  puts [format "eco: hold %+.1f ps meets the margin of %s ps, no hold repair" $worst_hold $::env(ECO_HOLD_MARGIN)]
}

# Release the clock trees
foreach object $clock_held {
  $object setDoNotTouch 0
}

# Give the new scan links the hold of ECO_LINK_HOLD ps at FF
# Sign-off read such links about 10 ps below the placement estimate, so they get a
# hold cell or more of their own.
unset_dont_use $delay_cells
set link_cells 0
foreach iterm $::eco_links {
  set pin [get_pins [[$iterm getInst] getName]/SI]
  for {set stage 1} {$stage <= 4} {incr stage} {
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack] || $slack >= $::env(ECO_LINK_HOLD)} {
      break
    }
    set name eco_link_[incr link_cells]
    lassign [pin_point $iterm] x y
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name ${name}_net
  }
}
set_dont_use $delay_cells
if {[llength $::eco_links] > 0} {
  puts "eco: $link_cells hold cells on the new scan links"
}

# Put back the start cells that repair moved without resizing them
set moved_back 0
foreach inst [$block getInsts] {
  if {[changed_cell $inst] eq "moved"} {
    lassign [dict get $start_cells [$inst getName]] master x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    incr moved_back
  }
}
puts "eco: $moved_back start cells that repair moved put back"

# Legalize and report how far the new and resized cells went
set before_legal [dict create]
foreach inst [$block getInsts] {
  if {[changed_cell $inst] in {new resized}} {
    dict set before_legal [$inst getName] [$inst getLocation]
  }
}
legalize_changed
set moved 0.0
dict for {name location} $before_legal {
  lassign $location x y
  lassign [[$block findInst $name] getLocation] new_x new_y
  set moved [expr {max($moved, abs($new_x - $x) + abs($new_y - $y))}]
}
puts [format "eco: %d new and resized cells legalized, at most %.1f um from where repair put them" \
  [dict size $before_legal] [expr {$moved / $dbu}]]

# Time the repaired and legalized layout
set slack_after [slack_figures]
report_slacks after $slack_after

# Name every added cell but the registers eco_
# The registers keep the names of the patched netlist, which sign-off pairs.
set renamed 0
foreach inst [$block getInsts] {
  if {[changed_cell $inst] eq "new" && ![string match eco_* [$inst getName]] && ![[$inst getMaster] isSequential]} {
    $inst rename eco_repair_[incr renamed]
  }
}

# Put back the fill that the changed cells leave free, then fill the rest
set boxes {}
foreach inst [$block getInsts] {
  if {[changed_cell $inst] ne ""} {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set kept 0
set lifted 0
foreach filler $fillers {
  lassign $filler name master x y orient
  set master_object [$db findMaster $master]
  set x2 [expr {$x + [$master_object getWidth]}]
  set y2 [expr {$y + [$master_object getHeight]}]
  set clear 1
  foreach box $boxes {
    lassign $box bx1 by1 bx2 by2
    if {$x < $bx2 && $x2 > $bx1 && $y < $by2 && $y2 > $by1} {
      set clear 0
      break
    }
  }
  if {$clear} {
    set inst [odb::dbInst_create $block $master_object $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr kept
  } else {
    incr lifted
  }
}
filler_placement -prefix ECO_FILL_ $::env(ROW_FILL_CELLS)
check_placement
global_connect
puts "eco: $kept fill cells put back, $lifted left out under changed cells"

# List what the stage changed
set added {}
set resized {}
foreach inst [$block getInsts] {
  set change [changed_cell $inst]
  if {$change eq "new" && ![is_fill $inst]} {
    lappend added $inst
  } elseif {$change eq "resized"} {
    lappend resized $inst
  }
}
set removed {}
dict for {name entry} $start_cells {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed [list $name [lindex $entry 0]]
  }
}

# Route again every net whose pins changed or whose cells were resized or moved
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $start_pins [$net getName]] || [dict get $start_pins [$net getName]] ne [net_pins $net]} {
    touch $net
  }
}
foreach inst [concat $added $resized] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      touch [$iterm getNet]
    }
  }
}
set rerouted 0
dict for {name net} $::eco_touched {
  if {[$block findNet $name] eq "NULL"} {
    dict unset ::eco_touched $name
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}

# Write the record of the changes and the slacks
set record [open $::env(REPORTS_DIR)/eco_changes.txt w]
puts $record [format "%-18s %10s %10s" "slack (ps)" before after]
foreach {scene setup hold} [lrange $slack_before 0 end-2] {scene2 setup_after hold_after} [lrange $slack_after 0 end-2] {
  puts $record [format "%-18s %10.1f %10.1f" "setup $scene" $setup $setup_after]
  puts $record [format "%-18s %10.1f %10.1f" "hold $scene" $hold $hold_after]
}
puts $record [format "%-18s %10.1f %10.1f" "tns slow" [lindex $slack_before end] [lindex $slack_after end]]
foreach inst $added {
  puts $record "added [$inst getName] [[$inst getMaster] getName]"
}
foreach inst $resized {
  puts $record "resized [$inst getName] [lindex [dict get $start_cells [$inst getName]] 0] [[$inst getMaster] getName]"
}
foreach entry $removed {
  puts $record "removed [join $entry]"
}
foreach name [lsort [dict keys $::eco_touched]] {
  puts $record "rerouted $name"
}
close $record
puts "eco: [llength $added] cells added, [llength $resized] resized, [llength $removed] removed, $rerouted nets to route again"
puts "eco: changes in $::env(REPORTS_DIR)/eco_changes.txt"

# Route the changed nets, globally and then in detail, the rest as they lie
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
write_db $::env(ECO_OUT_DB)
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
if {![design_is_routed]} {
  eco_error "the design has unrouted nets"
}
if {[file exists $drc_report] && [file size $drc_report] > 0} {
  eco_error "the router left violations, listed in $drc_report"
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
write_db $::env(ECO_ROUTE_DB)
