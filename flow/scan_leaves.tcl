# Scan chains by clock leaf

source $::env(FLOW_SCRIPTS)/clock_domains.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc bus_ports {bus} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp "^${bus}\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} {
      lappend ports [list $index $bterm]
    }
  }
  return [lmap pair [lsort -integer -index 0 $ports] {lindex $pair 1}]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] scan_leaf_net_[incr ::scan_leaf_nets]]
    $iterm connect $net
  }
  return $net
}

# Find the first scan input below a net, through buffers and inverter pairs
proc first_scan_input {net} {
  set pending [list $net]
  while {[llength $pending] > 0} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
      if {[is_repeater $inst] && [[$inst getFirstOutput] getNet] ne "NULL"} {
        lappend pending [[$inst getFirstOutput] getNet]
      }
    }
  }
  return ""
}

# Find the repeater input behind a scan output that a flop's QN drives
proc chain_tail {bterm} {
  set net [$bterm getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
      return ""
    }
    set input [[$driver getInst] findITerm A]
    set source [[$input getNet] getFirstOutput]
    if {$source ne "NULL" && [string match SDFH* [[[$source getInst] getMaster] getName]]} {
      return $input
    }
    set net [$input getNet]
  }
  return ""
}

proc pin_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Record each chain's head net, tail pin, domain and length
# Each port keeps its chain's length, which the scan shift check takes from the placement log.
set scan_in [bus_ports scan_in]
set scan_out [bus_ports scan_out]
set ports_of [dict create]
foreach input $scan_in output $scan_out {
  set first [first_scan_input [$input getNet]]
  set tail [chain_tail $output]
  if {$first eq "" || $tail eq ""} {
    error "scan_leaves: [$input getName] or [$output getName] reaches no chain"
  }
  set length 0
  for {set link $first} {$link ne ""} {incr length} {
    set link [first_scan_input [output_net [[$link getInst] findITerm QN]]]
  }
  set domain [clock_domain [$first getInst]]
  dict lappend ports_of $domain [list [$first getNet] $tail $length]
}

# Take every scan input off its link
# Spare flops stay outside the chains.
set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set domain [clock_domain $inst]
  if {![dict exists $ports_of $domain]} {
    error "scan_leaves: [$inst getName] is in $domain, which has no chain"
  }
  [$inst findITerm SI] disconnect
  dict lappend flops $domain $inst
}

# Take the late clock arrival of every leaf net at SS
# A link that runs from a later leaf to an earlier one gains hold from the skew.
proc leaf_arrival {net} {
  set sum 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      set arrival [get_property [get_pins [[$iterm getInst] getName]/CLK] arrival_max_rise]
      if {[string is double -strict $arrival]} {
        set sum [expr {$sum + $arrival}]
        incr count
      }
    }
  }
  return [expr {$count > 0 ? $sum / $count : 0.0}]
}

# Order each flop by its leaf, nearest first, from a point
proc nearest_order {members x y} {
  set order {}
  while {[llength $members] > 0} {
    set best 0
    set best_distance ""
    set index 0
    foreach member $members {
      lassign $member inst member_x member_y
      set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $members $best] inst x y
    lappend order [lindex $members $best]
    set members [lreplace $members $best $best]
  }
  return $order
}

# Stitch each domain's chains leaf by leaf
# Leaves are ordered along bands of 15 um, west to east and back, and the order is cut
# into chains of equal length. Within a chain the leaf groups run from the latest clock
# to the earliest, and the flops of a group from near to near.
set band [expr {15.0 * $dbu}]
set links 0
set leaf_links 0
dict for {domain members} $flops {
  set leaves [dict create]
  foreach inst $members {
    lassign [pin_centre $inst] x y
    dict lappend leaves [[$inst findITerm CLK] getNet] [list $inst $x $y]
  }
  set keyed {}
  dict for {net group} $leaves {
    set sum_x 0
    set sum_y 0
    foreach member $group {
      incr sum_x [lindex $member 1]
      incr sum_y [lindex $member 2]
    }
    set x [expr {$sum_x / [llength $group]}]
    set row [expr {int($sum_y / [llength $group] / $band)}]
    lappend keyed [list [expr {$row % 2 ? -$x : $x}] $row $net]
  }
  set sequence {}
  foreach item [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] {
    set net [lindex $item 2]
    foreach member [lsort -integer -index 2 [dict get $leaves $net]] {
      lappend sequence [list $net {*}$member]
    }
  }

  set ports [dict get $ports_of $domain]
  set count [llength $ports]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * [llength $sequence] / $count}]
    set last [expr {($chain + 1) * [llength $sequence] / $count - 1}]
    set parts [dict create]
    foreach item [lrange $sequence $first $last] {
      dict lappend parts [lindex $item 0] [lrange $item 1 end]
    }
    set ranked {}
    dict for {net group} $parts {
      lappend ranked [list [leaf_arrival $net] $group]
    }
    lassign [pin_centre [lindex $sequence $first 1]] x y
    set order {}
    foreach part [lsort -real -decreasing -index 0 $ranked] {
      set part_order [nearest_order [lindex $part 1] $x $y]
      lassign [lindex $part_order end] inst x y
      lappend order {*}[lmap member $part_order {lindex $member 0}]
    }

    # End no chain on a synchronizer stage
    set end [expr {[llength $order] - 1}]
    for {set index $end} {$index > 0 && [string match *stage1_reg* [[lindex $order $index] getName]]} {incr index -1} {}
    if {$index != $end} {
      set moved [lindex $order $index]
      set order [linsert [lreplace $order $index $index] end $moved]
    }
    lassign [pin_centre [lindex $order 0]] x
    lappend chains [list $x $order]
  }

  # Join the chains from west to east to the first free port of the same length
  foreach chain [lsort -integer -index 0 $chains] {
    set index [lsearch -exact -integer -index 2 $ports [llength [lindex $chain 1]]]
    if {$index < 0} {
      error "scan_leaves: no $domain port had a chain of [llength [lindex $chain 1]] flops"
    }
    lassign [lindex $ports $index] head tail
    set ports [lreplace $ports $index $index]
    set net $head
    set previous ""
    foreach inst [lindex $chain 1] {
      [$inst findITerm SI] connect $net
      if {$previous ne ""} {
        incr links
        if {[[$previous findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} {
          incr leaf_links
        }
      }
      set previous $inst
      set net [output_net [$inst findITerm QN]]
    }
    $tail disconnect
    $tail connect $net
  }
  puts "scan_leaves: $domain, [dict size $leaves] leaves, $count chains of [llength $sequence] flops"
}

# Remove the repeaters that drove the old links alone
set removed 0
set pending 1
while {$pending} {
  set pending 0
  foreach inst [$block getInsts] {
    if {![is_repeater $inst] || [$inst isDoNotTouch]} {
      continue
    }
    set net [[$inst getFirstOutput] getNet]
    if {$net ne "NULL" && ([llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1)} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
    set pending 1
  }
}
puts "scan_leaves: $leaf_links of $links links within one leaf, $removed repeaters removed"
