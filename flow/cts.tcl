# Macro clocks and timing repair after the clock tree

source $::env(FLOW_SCRIPTS)/clock_tree.tcl
source $::env(FLOW_SCRIPTS)/report.tcl

set block [ord::get_db_block]

# Collect the nets of a branch of the tree below its root, with their levels
# A macro buffer on the root would slow every register of the branch. The walk passes the tree's buffers alone, not the macro buffers, which are kept untouched.
proc tree_nets {root} {
  set nets {}
  set pending [list [list $root 0]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net level
    set pending [lrange $pending 1 end]
    if {$level >= 1} {
      lappend nets [list $net $level]
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
        lappend pending [list [[$inst getFirstOutput] getNet] [expr {$level + 1}]]
      }
    }
  }
  return $nets
}

proc pin_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

# Drive each macro clock pin from a buffer of its own, ahead of the registers
# A macro clock pin loads 25 fF, so it cannot share a tree net with registers. Its
# buffer stands beside the pin of a tree net nearest the macro, so that the tree net
# gains only a short stub. The nets that arrive at least 20 ps before the target, the
# mean of the branch's registers less MACRO_CLOCK_OFFSET, are tried in the order of
# that distance, eight of them, and the latest macro arrival within the target wins
# (the earliest if none is within it). The macro is then clocked before the flops
# that launch its inputs, which counts towards its 50 ps input hold.
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set macro_buffer [$db findMaster BUFx12f_ASAP7_75t_SL]
set offset $::env(MACRO_CLOCK_OFFSET)
estimate_parasitics -placement

# Take the mean register arrival of each branch before any macro is hung on it
proc register_mean {root} {
  set sum 0.0
  set registers 0
  foreach sink [clock_sinks $root 0] {
    set arrival [pin_arrival $sink]
    if {![[[$sink getInst] getMaster] isBlock] && [string is double -strict $arrival]} {
      set sum [expr {$sum + $arrival}]
      incr registers
    }
  }
  return [expr {$sum / $registers}]
}
set means [dict create]
foreach entry $::macro_clock_pins {
  set root_name [lindex $entry 2]
  if {![dict exists $means $root_name]} {
    dict set means $root_name [register_mean [$block findNet $root_name]]
  }
}

foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name root_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set target [expr {[dict get $means $root_name] - $offset}]
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  # Rank the early tree nets by the distance from their nearest pin to the macro pin
  # The first level drives most of the branch, so it is tried only where no lower net is early enough.
  set ranked {}
  set levels [tree_nets [$block findNet $root_name]]
  foreach pair $levels {
    lassign $pair net level
    if {[pin_arrival [$net getFirstOutput]] > $target - 20.0} {
      continue
    }
    set anchor ""
    set best 0
    foreach net_iterm [$net getITerms] {
      lassign [inst_centre [$net_iterm getInst]] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$anchor eq "" || $distance < $best} {
        set anchor [$net_iterm getInst]
        set best $distance
      }
    }
    lappend ranked [list $best $net $anchor $level]
  }
  if {[llength [lsearch -all -inline -index 3 -integer -not $ranked 1]] > 0} {
    set ranked [lsearch -all -inline -index 3 -integer -not $ranked 1]
  }
  set ranked [lrange [lsort -integer -index 0 $ranked] 0 7]
  if {[llength $ranked] == 0} {
    error "cts: no tree net below $root_name arrives 20 ps before $inst_name/$pin_name should"
  }

  # Try each, and keep the latest arrival within the target
  set name [string map {. _ [ _ ] _ \\ {}} $inst_name]_$pin_name
  set buffer [odb::dbInst_create $block $macro_buffer $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set choice ""
  foreach candidate $ranked {
    lassign $candidate distance tap anchor level
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $tap
    $buffer setLocation {*}[$anchor getLocation]
    $buffer setPlacementStatus PLACED
    estimate_parasitics -placement
    set arrival [pin_arrival $iterm]
    if {$choice eq "" ||
        ($arrival <= $target && ([lindex $choice 0] > $target || $arrival > [lindex $choice 0])) ||
        ($arrival > $target && [lindex $choice 0] > $target && $arrival < [lindex $choice 0])} {
      set choice [list $arrival $tap $anchor $distance]
    }
  }
  lassign $choice arrival tap anchor distance
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $tap
  $buffer setLocation {*}[$anchor getLocation]
  $buffer setDoNotTouch 1
  puts [format "cts: %s/%s from %s, %.1f um away, at %.1f ps, %.1f ps before the registers" $inst_name $pin_name \
    [$tap getName] [expr {double($distance) / $dbu}] $arrival [expr {[dict get $means $root_name] - $arrival}]]
}
detailed_placement
estimate_parasitics -placement

# Report each macro clock against its branch's registers once all are hung
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name root_name
  set mean [register_mean [$block findNet $root_name]]
  set arrival [pin_arrival [[$block findInst $inst_name] findITerm $pin_name]]
  puts [format "cts: %s/%s clocked at %.1f ps, registers at %.1f ps, %.1f ps before them" \
    $inst_name $pin_name $arrival $mean [expr {$mean - $arrival}]]
}

# Move a pin to another net, lifting the cell's dont_touch for the edit alone
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $kept
}

# Hang each controller's clock gate on the pin buffer's net
# The tree builder puts a leaf buffer between the pin buffer and the gate, because the
# gate shares its net with the controller's own flops, and the gate waits 16 to 18 ps at
# SS for it. The flops keep the leaf buffer and the delay chain behind it.
set controller_muxes {}
foreach mux [clock_muxes] {
  set gate [[[$mux findITerm A1] getNet] getFirstOutput]
  if {$gate eq "NULL" || ![string match ICG* [[[$gate getInst] getMaster] getName]]} {
    continue
  }
  lappend controller_muxes $mux
  set gate_clock [[$gate getInst] findITerm CLK]
  set leaf [[$gate_clock getNet] getFirstOutput]
  if {$leaf eq "NULL" || ![regexp {^BUF} [[[$leaf getInst] getMaster] getName]]} {
    continue
  }
  set trunk [[[$leaf getInst] findITerm A] getNet]
  reconnect $gate_clock $trunk
  puts "cts: [[$gate getInst] getName] moved from [[$leaf getInst] getName] to [$trunk getName]"
}

# Drive each controller's tree root from a buffer beside its mux
# The tree builder can hang a deep gated branch (the estimator's gate on clk_adc) on the
# mux output itself. The AO22 then drives that wire, 60 um at 66 ps of slew on clk_adc.
set root_buffer [$db findMaster BUFx16f_ASAP7_75t_SL]
foreach mux $controller_muxes {
  set root [[$mux getFirstOutput] getNet]
  set loads {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  set unit [lindex [split [$mux getName] .] 0]
  set buffer [odb::dbInst_create $block $root_buffer ${unit}_root_buffer]
  set tree [odb::dbNet_create $block ${unit}_tree]
  $tree setSigType CLOCK
  foreach iterm $loads {
    reconnect $iterm $tree
  }
  [$buffer findITerm A] connect $root
  [$buffer findITerm Y] connect $tree
  $buffer setLocation {*}[$mux getLocation]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  puts "cts: ${unit}_root_buffer drives [llength $loads] loads of [$root getName]"
}
detailed_placement
estimate_parasitics -placement

# Read the constraints again with the tree in place
# Port budgets count from the mean clock arrival, which exists only once the tree is built.
set ::clock_tree_built 1
source $::env(FLOW_CONSTRAINTS)
estimate_parasitics -placement
report_stage $::env(FLOW_OUT)/4_1_cts_tree 0

# Measure each domain's tree behind its clock mux
# shift_hold.tcl evens out scan_clk at the muxes by these.
set scan_tree_latency [dict create]
foreach mux [clock_muxes] {
  set root [[$mux getFirstOutput] getNet]
  dict set scan_tree_latency [$mux getName] \
    [expr {[register_mean $root] - [pin_arrival [$mux findITerm A1]]}]
}

# Stitch the scan chains again, leaf by leaf, now that the leaves exist
source $::env(FLOW_SCRIPTS)/scan_leaves.tcl
estimate_parasitics -placement

# Repair slew, setup and hold on the built tree
set ::env(SETUP_SLACK_MARGIN) $::env(ROUTE_SETUP_MARGIN)
repair_design_helper
repair_timing_helper -setup

# Repair hold with the kit's hold buffers too
# The flow bars the fractional-drive cells, HB*xp67 among them, for congestion. Without
# them hold repair pads with BUFx2 and BUFx4, which give about half the delay per area.
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing_helper -hold
set_dont_use $delay_cells
set shift_parasitics -placement
source $::env(FLOW_SCRIPTS)/shift_hold.tcl
detailed_placement
check_placement
estimate_parasitics -placement
report_stage $::env(FLOW_OUT)/4_cts
