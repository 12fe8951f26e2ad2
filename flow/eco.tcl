# Functional ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_SCRIPTS)/clock_domains.tcl
load_design $::env(ECO_START_DB) $::env(ECO_START_SDC)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set ::eco_nets [dict create]
set ::eco_cells {}
set ::eco_flops {}
set ::eco_clocks [dict create]
set ::eco_old_nets {}
set ::eco_touched [dict create]
set ::eco_removed {}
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

# One tie cell of each value serves the patch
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
  puts "eco: $name takes its new cone"
}

# Keep the start cells and their places
set ::start_cells [dict create]
foreach inst [$block getInsts] {
  if {![string match FILLER_* [$inst getName]]} {
    dict set ::start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
set start_cells $::start_cells
puts "eco: [dict size $start_cells] cells at the start, fill aside"

# Lift the row fill, and remember it to put back what the new cells leave free
set fillers {}
foreach inst [$block getInsts] {
  if {[string match FILLER_* [$inst getName]]} {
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
set_routing_layers -clock M6-M7
global_route -start_incremental

# Apply the patch
source $::env(ECO_EDITS)
puts "eco: [llength $::eco_cells] cells added, [llength $::eco_flops] of them registers"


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
    puts "eco: removed [$driver getName] ([[$driver getMaster] getName])"
    lappend ::eco_removed [$driver getName]
    odb::dbInst_destroy $driver
    incr removed
  }
  dict unset ::eco_touched [$net getName]
  odb::dbNet_destroy $net
}
puts "eco: $removed cells of the replaced cones removed"

# Start each new cell at the centre of the placed pins it joins
proc pin_point {iterm} {
  set inst [$iterm getInst]
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    return ""
  }
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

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
      } elseif {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK" &&
                ![string match ICG* [[$inst getMaster] getName]]} {
        # A clock gate is no sink: the tree drives its leaf early to make up for the gate.
        lappend sinks [pin_point $iterm]
      }
    }
    if {[llength $sinks] > 0} {
      lappend leaves [list $current $sinks]
    }
  }
  return $leaves
}

# Tell whether a register takes its data from an input port
# A leaf that clocks such registers is kept as it is, because a later clock there
# costs the port's hold, and no leaf takes more than ECO_LEAF_SINKS new registers.
proc port_register {iterm} {
  set inst [$iterm getInst]
  set d_pin [$inst findITerm D]
  if {$d_pin eq "NULL" || [$d_pin getNet] eq "NULL"} {
    return 0
  }
  return [string match *dbBTerm [net_source [$d_pin getNet]]]
}

set leaf_cache [dict create]
set leaf_load [dict create]
foreach inst $::eco_flops {
  set clock [dict get $::eco_clocks [$inst getName]]
  if {![dict exists $leaf_cache $clock]} {
    set leaves {}
    foreach leaf [clock_leaves [eco_net $clock]] {
      lassign $leaf net sinks
      set ports 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential] && [port_register $iterm]} {
          set ports 1
          break
        }
      }
      lappend leaves [list $net $sinks $ports]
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
  puts [format "eco: %s on %s, %.1f um from its sinks" [$inst getName] [$best getName] [expr {$best_distance / $dbu}]]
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

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $new_names [$inst getName]]} {
    lappend scan_flops [list $inst [clock_domain $inst] {*}[pin_point [$inst findITerm QN]]]
  }
}
# String each domain's new registers in the order of a short walk, and insert
# the string behind the scan flop of that domain nearest its first register
# The links inside a string join registers that stand close on near clock leaves.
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
chain_report

# Legalize the cells that the start lacks, with every start cell locked
proc legalize_new {} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $::start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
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
legalize_new

# Report how far the legalizer took each new cell
set moved 0.0
foreach inst $::eco_cells {
  lassign [dict get $positions [$inst getName]] x y
  lassign [$inst getLocation] new_x new_y
  set moved [expr {max($moved, abs($new_x - $x) + abs($new_y - $y))}]
}
puts [format "eco: new cells legalized at most %.1f um from their start" [expr {$moved / $dbu}]]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Give the west inputs with the least hold at FF in shift a hold cell each
# Sign-off read them 6 to 8 ps below the flow's estimate in release 1.1, so the
# repair below, which works from that estimate, would leave them.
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

legalize_new
estimate_parasitics -placement

# Repair the patch with every start cell held, in the flow's mode and then in shift
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
set ::env(SETUP_SLACK_MARGIN) $::env(ROUTE_SETUP_MARGIN)
repair_design_helper
repair_timing_helper -setup
unset_dont_use $delay_cells
repair_timing_helper -hold
set_dont_use $delay_cells
set shift_parasitics -placement
source $::env(FLOW_SCRIPTS)/shift_hold.tcl

legalize_new
foreach inst $held {
  $inst setDoNotTouch 0
}

# Give the scan links that the stitching made the hold of ECO_LINK_HOLD ps at FF
# Sign-off read such links about 10 ps below the placement estimate, which the
# hold repair above works from, so they get a hold cell or more of their own.
unset_dont_use $delay_cells
set link_cells 0
foreach iterm $::eco_links {
  set pin [get_pins [[$iterm getInst] getName]/SI]
  puts [format "eco: link into %s, hold %.1f ps" [[$iterm getInst] getName] [get_property $pin slack_min]]
  for {set stage 1} {$stage <= 4} {incr stage} {
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack] || $slack >= $::env(ECO_LINK_HOLD)} {
      break
    }
    set name eco_link_[incr link_cells]
    lassign [pin_point $iterm] x y
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name ${name}_net
    estimate_parasitics -placement
  }
}
set_dont_use $delay_cells
puts "eco: $link_cells hold cells on the new scan links"
legalize_new

# Name every added cell but the registers eco_, and list what the stage changed
# The registers keep the names of the patched netlist, which sign-off pairs.
set added {}
set renamed 0
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    lappend added $inst
    if {![string match eco_* [$inst getName]] && ![[$inst getMaster] isSequential]} {
      $inst rename eco_repair_[incr renamed]
    }
  }
}
set ::eco_cells $added
set record [open $::env(REPORTS_DIR)/eco_cells.txt w]
foreach inst $added {
  puts $record "added [$inst getName] [[$inst getMaster] getName]"
}
foreach name $::eco_removed {
  puts $record "removed $name"
}
close $record
puts "eco: [llength $added] cells added in all, $renamed repair cells renamed"

# Put back the fill that the new cells leave free, then fill the rest
set kept 0
set lifted 0
set boxes {}
foreach inst $::eco_cells {
  set box [$inst getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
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
puts "eco: $kept fill cells put back, $lifted left out under new cells"

# Route the nets whose pins changed
foreach inst $::eco_cells {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
set rerouted 0
dict for {name net} $::eco_touched {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_worst_slack -max
report_worst_slack -min

write_db $::env(ECO_OUT_DB)

# Route the changed nets in detail, the rest as they lie
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -verbose 1 -drc_report_iter_step 5
if {![design_is_routed]} {
  eco_error "the design has unrouted nets"
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_db $::env(ECO_ROUTE_DB)
