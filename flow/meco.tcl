# Metal-only ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(MECO_START_DB) $::env(MECO_START_SDC)
if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne ""} {
  source $::env(LAYOUT_SETTINGS)
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set ::meco_touched [dict create]
set ::meco_used {}
set ::meco_flops {}
set ::meco_carries [dict create]
if {[info exists ::env(MECO_CARRIES)] && $::env(MECO_CARRIES) ne ""} {
  source $::env(MECO_CARRIES)
}

proc meco_error {message} {
  error "meco: $message"
}

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::meco_touched [$net getName] $net
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Move a pin to another net, lifting the dont_touch of the cell and the tie net for the edit alone
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    set old_kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    touch $old
    $iterm disconnect
    $old setDoNotTouch $old_kept
  }
  $iterm connect $net
  touch $net
  $inst setDoNotTouch $kept
}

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

# Tell whether a spare is still unused: every input on its module's tie
proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![string match spare_*_tie_net [[$iterm getNet] getName]]} {
      return 0
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![string match *_tie [$inst getName]]} {
      return 0
    }
  }
  return [expr {$inst ni $::meco_used}]
}

# Take the free spare of a role nearest a point
# Roles are the module's cell names without the module (or2a, nor3, inva ...).
proc take_spare {roles point} {
  lassign $point x y
  set best ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^spare_\d+_([a-z0-9]+)$} [$inst getName] -> role] || $role ni $roles || ![spare_free $inst]} {
      continue
    }
    lassign [centre $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    meco_error "no free spare of [join $roles {, }]"
  }
  lappend ::meco_used $best
  return $best
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    meco_error "cannot create net $name"
  }
  return $net
}

# Drive a new net from a spare gate whose inputs take the given nets
proc spare_gate {roles point inputs output_name} {
  return [wire_spare [take_spare $roles $point] $inputs $output_name]
}

# Wire a spare that was taken before its inputs were built
proc wire_spare {inst inputs output_name} {
  set net [new_net $output_name]
  reconnect [$inst getFirstOutput] $net
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  if {[llength $pins] != [llength $inputs]} {
    meco_error "[$inst getName] has [llength $pins] inputs, the edit gives [llength $inputs]"
  }
  foreach iterm $pins input $inputs {
    reconnect $iterm $input
  }
  lassign [centre $inst] x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts [format "meco: %s (%s) at %.1f %.1f um drives %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $output_name]
  return $net
}

# Find registers by the start of their names, read without the database's escapes
proc find_register {prefix} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first $prefix [string map {\\ {}} [$inst getName]]] == 0 && [[$inst getMaster] isSequential]} {
      lappend found $inst
    }
  }
  return $found
}

# Keep the start cells and the pins of each net
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set start_pins [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set start_pins [$net getName] [net_pins $net]
  }
}
puts "meco: [dict size $start_cells] cells and [dict size $start_pins] nets at the start"

# Time the flow's mode and shift together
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

proc slack_figures {} {
  set figures {}
  foreach scene {slow fast shift_slow shift_fast} {
    lappend figures $scene [sta::worst_slack -max -corner $scene] [sta::worst_slack -min -corner $scene]
  }
  return $figures
}

proc report_slacks {label figures} {
  foreach {scene setup hold} $figures {
    puts [format "meco: slack %s, %-10s setup %+7.1f ps, hold %+7.1f ps" $label $scene $setup $hold]
  }
}

# Read the start layout's extraction, and estimate the nets that the edit changes
# from their global routes
source $::env(FLOW_SCRIPTS)/layer_rc.tcl
estimate_parasitics -global_routing
foreach {scene spef} [list slow $::env(MECO_SPEF) fast $::env(MECO_SPEF) shift_slow $::env(MECO_SPEF) shift_fast $::env(MECO_SPEF)] {
  read_spef -corner $scene $spef
}
set slack_before [slack_figures]
report_slacks before $slack_before

# Route as the flow's global route does
if {[info exists ::env(FASTROUTE_TCL)] && $::env(FASTROUTE_TCL) ne ""} {
  source $::env(FASTROUTE_TCL)
} else {
  source $::env(PLATFORM_DIR)/fastroute.tcl
}
source $::env(FLOW_SCRIPTS)/route_layers.tcl
global_route -start_incremental

# Saturate each counter at all ones
# A counter that steps by 1 holds at all ones: the net that enables it is gated with an
# all-ones compare where it enters the counter's own logic, so the carry chain keeps its
# timing. ADC_MISSING steps by 0, 1 or 2 a cycle and must also turn 0xFFFE + 2 into all
# ones. Bits 15 to 1 are then ones, and 0xFFFE + 2 shows as a 0 in bit 1 of the next
# count, where 0xFFFE + 0 and + 1 keep it 1, so its next bits are ORed with
#   saturate = ~reset & Q[15] & ... & Q[1] & (Q[0] | ~next[1])
# The bits are read from QN, and D must take the count itself: each bit's polarity is
# read from D with the domain's reset held, since the count is zero in reset. The edit
# takes only bits stored true, which is how synthesis maps these counters.
proc reset_literal {root_net active point} {
  # Walk the reset's buffer tree from the register and take the net whose driver stands
  # nearest the point, counting 40 um more where an inverter must follow. Only nets of
  # at most 12 loads are taken: the earliest net of the tree, a trunk, cost other
  # registers 58 ps once it was routed again.
  set best ""
  set pending [list [list $root_net $active]]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set pending [lassign $pending entry]
    lassign $entry net level
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver [driver_of $net]
    if {$driver ne "" && [llength [$net getITerms]] <= 13} {
      lassign [centre [$driver getInst]] x y
      set distance [expr {double(abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])) / [[ord::get_db_block] getDbUnitsPerMicron]}]
      set cost [expr {$distance + 40.0 * $level}]
      if {$best eq "" || $cost < [lindex $best 2]} {
        set best [list $net $level $cost]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|INV)} $master] && [[$inst getFirstOutput] getNet] ne "NULL"} {
        set next_level [expr {[string match INV* $master] ? 1 - $level : $level}]
        lappend pending [list [[$inst getFirstOutput] getNet] $next_level]
      }
    }
  }
  return [lrange $best 0 1]
}

# Name every net of the reset's buffer tree below a net
proc reset_tree {root_net} {
  set names [dict create]
  set pending [list $root_net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $names [$net getName]]} {
      continue
    }
    dict set names [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] &&
          [[$inst getFirstOutput] getNet] ne "NULL"} {
        lappend pending [[$inst getFirstOutput] getNet]
      }
    }
  }
  return $names
}

# Take next[1] as it stands before the reset gates it
# Where the gate that drives bit 1's D ANDs a net of the reset tree into its function
# (OA211 on B or C, or an AND2 or AND3), the same function of its other inputs equals
# next[1] outside reset, and arrives without the reset tree's delay. Otherwise D itself
# serves.
proc next_before_reset {d_net reset_net point label} {
  set driver [driver_of $d_net]
  if {$driver eq ""} {
    return $d_net
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  set tree [reset_tree $reset_net]
  set pins [dict create]
  set reset_pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
      if {[dict exists $tree [[$iterm getNet] getName]]} {
        lappend reset_pins [[$iterm getMTerm] getName]
      }
    }
  }
  if {[string match OA211* $master] && $reset_pins in {B C}} {
    set other [expr {$reset_pins eq "C" ? "B" : "C"}]
    set either [spare_gate {or2a or2b or2c or2d} $point [list [dict get $pins A1] [dict get $pins A2]] meco_${label}_early_1_or]
    return [spare_gate {and2a and2b} $point [list $either [dict get $pins $other]] meco_${label}_early_1]
  }
  if {[regexp {^AND(2|3)x} $master] && [llength $reset_pins] == 1} {
    set others [lmap {pin net} $pins {expr {$pin in $reset_pins ? [continue] : $net}}]
    if {[llength $others] == 1} {
      return [lindex $others 0]
    }
    return [spare_gate {and2a and2b} $point $others meco_${label}_early_1]
  }
  return $d_net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Tell what an input pin leads to through logic: 1 for the counter's D pins alone, 0 for
# none of them, and 2 for both the counter and other registers or ports
proc leads_to {iterm flops} {
  set counter 0
  set other 0
  set pending {}
  foreach output [[$iterm getInst] getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      lappend pending [$output getNet]
    }
  }
  set inst [$iterm getInst]
  if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    return [expr {$inst in $flops && [[$iterm getMTerm] getName] eq "D" ? 1 : 0}]
  }
  set seen [dict create]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    if {[llength [$current getBTerms]] > 0} {
      set other 1
    }
    foreach load [$current getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        if {$inst in $flops && [[$load getMTerm] getName] eq "D"} {
          set counter 1
        } else {
          set other 1
        }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return [expr {$counter ? ($other ? 2 : 1) : 0}]
}

# Find the net that holds a counter and the pins where it enters the counter's own
# logic: with every bit one and the reset inactive, one value at those pins makes every
# next bit one, and with the reset active the same value leaves every next bit zero, so
# that the reset still clears a held count. A net qualifies where each of its loads leads
# to the counter alone or not at all. The search runs back from the D pins, nearest first.
proc hold_control {flops reset_pin active} {
  set d_pins [lmap inst $flops {sta::db_to_sta_pin [$inst findITerm D]}]
  set qn_nets [lmap inst $flops {[$inst findITerm QN] getNet}]
  set order {}
  set seen [dict create]
  set pending [lmap inst $flops {[$inst findITerm D] getNet}]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    lappend order $net
    set driver [driver_of $net]
    if {$driver eq "" || [[[$driver getInst] getMaster] isSequential]} {
      continue
    }
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
  }
  foreach inst $flops {
    set_case_analysis 0 [sta::db_to_sta_pin [$inst findITerm QN]]
  }
  set reset [sta::db_to_sta_pin $reset_pin]
  set_case_analysis [expr {1 - $active}] $reset
  set found ""
  foreach net $order {
    set driver [driver_of $net]
    if {$driver eq "" || $net in $qn_nets || [string match spare_* [$net getName]]} {
      continue
    }
    if {[sta::pin_sim_logic_value [sta::db_to_sta_pin $driver]] in {0 1}} {
      continue
    }
    set entries {}
    set mixed 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      switch [leads_to $iterm $flops] {
        1 {lappend entries $iterm}
        2 {set mixed 1}
      }
    }
    if {$mixed || [llength $entries] == 0} {
      continue
    }
    set pins [lmap iterm $entries {sta::db_to_sta_pin $iterm}]
    foreach value {0 1} {
      foreach pin $pins {
        set_case_analysis $value $pin
      }
      set ones [lsearch -all -exact [lmap d $d_pins {sta::pin_sim_logic_value $d}] 1]
      set_case_analysis $active $reset
      set zeros [lsearch -all -exact [lmap d $d_pins {sta::pin_sim_logic_value $d}] 0]
      set_case_analysis [expr {1 - $active}] $reset
      foreach pin $pins {
        unset_case_analysis $pin
      }
      if {[llength $ones] == [llength $d_pins] && [llength $zeros] == [llength $d_pins]} {
        set found [list $net $value $entries]
        break
      }
    }
    if {$found ne ""} {
      break
    }
  }
  foreach inst $flops {
    unset_case_analysis [sta::db_to_sta_pin [$inst findITerm QN]]
  }
  unset_case_analysis $reset
  return $found
}

set counters {}
foreach entry $::env(MECO_COUNTERS) {
  lassign [split $entry :] prefix reset_prefix step carry_bit
  if {$step ni {1 2}} {
    meco_error "$prefix steps by '$step', not 1 or 2"
  }
  set flops [dict create]
  foreach inst [find_register "$prefix\["] {
    if {![regexp {\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> bit]} {
      meco_error "no bit in [$inst getName]"
    }
    dict set flops $bit $inst
  }
  set width [dict size $flops]
  if {$width != 16} {
    meco_error "$prefix has $width flip-flops, not 16"
  }
  set reset_flops [find_register "$reset_prefix\$"]
  if {[llength $reset_flops] != 1} {
    meco_error "$reset_prefix matches [llength $reset_flops] registers"
  }
  set reset_pin [[lindex $reset_flops 0] findITerm QN]

  # Find the reset's active level at the register and each bit's stored polarity
  set polarity {}
  foreach value {0 1} {
    set_case_analysis $value [sta::db_to_sta_pin $reset_pin]
    set stored {}
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend stored [sta::pin_sim_logic_value [sta::db_to_sta_pin [[dict get $flops $bit] findITerm D]]]
    }
    unset_case_analysis [sta::db_to_sta_pin $reset_pin]
    if {[lsearch -not -regexp $stored {^[01]$}] < 0} {
      if {$polarity ne ""} {
        meco_error "$prefix reads constant with the reset at both levels"
      }
      set active $value
      set polarity $stored
    }
  }
  if {$polarity eq ""} {
    meco_error "$prefix is not held constant by $reset_prefix at either level"
  }
  puts "meco: $prefix resets with [[lindex $reset_flops 0] getName]/QN at $active, stored polarity (bit 0 first) $polarity"
  if {[lsearch -exact $polarity 1] >= 0} {
    meco_error "$prefix stores a bit inverted, which the edit does not take"
  }

  set sum_x 0
  set sum_y 0
  dict for {bit inst} $flops {
    lassign [centre $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  set middle [list [expr {$sum_x / $width}] [expr {$sum_y / $width}]]
  set label [string map {. _} $prefix]
  set control ""
  if {$step == 1} {
    set control [hold_control [dict values $flops] $reset_pin $active]
    if {$control eq ""} {
      puts "meco: $prefix has no net that holds it where it enters its own logic, so its next bits are forced"
    } else {
      puts "meco: $prefix holds with [[lindex $control 0] getName] at [lindex $control 1] on [llength [lindex $control 2]] pins"
    }
  }
  if {$carry_bit eq ""} {
    set carry_bit $width
  } elseif {![string is integer -strict $carry_bit] || $carry_bit < 1 || $carry_bit >= $width} {
    meco_error "$prefix: bit $carry_bit cannot start the part rebuilt from its carry"
  }
  lappend counters [list $label $flops $middle $reset_pin $active $step $control $prefix $carry_bit]
}

# Compare bits 15 to 1 with all ones: NOR3 of QN is Q & Q & Q
# Each group is kept as a term, so that the rebuild from a carry takes it again.
proc ones_groups {label qn middle} {
  set groups {}
  foreach bits {{1 2 3} {4 5 6} {7 8 9} {10 11 12} {13 14 15}} {
    set inputs [lmap bit $bits {dict get $qn $bit}]
    set group [spare_gate {nor3a nor3b} $middle $inputs meco_${label}_ones_[lindex $bits 0]]
    dict set ::meco_terms [list nor [lsort -unique [lmap net $inputs {$net getName}]]] $group
    lappend groups $group
  }
  set upper [spare_gate {and4} $middle [lrange $groups 0 3] meco_${label}_ones_1_12]
  return [list $upper [lindex $groups 4]]
}

# A NOR, AND or OR of any number of nets, from spare NOR3, NOR2, AND4, AND2, OR2 and
# inverters, with an input repeated where a gate has more pins than the term has nets.
# A term asked for twice is built once.
set ::meco_terms [dict create]
proc spare_term {kind inputs point name} {
  set names [lsort -unique [lmap net $inputs {$net getName}]]
  set key [list $kind $names]
  if {[dict exists $::meco_terms $key]} {
    return [dict get $::meco_terms $key]
  }
  set unique {}
  foreach net $inputs {
    if {[lsearch -exact [lmap other $unique {$other getName}] [$net getName]] < 0} {
      lappend unique $net
    }
  }
  set count [llength $unique]
  set name ${name}_[dict size $::meco_terms]
  switch $kind {
    nor {
      if {$count == 1} {
        set net [spare_gate {inva invb} $point $unique $name]
      } elseif {$count <= 3} {
        set net [spare_padded [expr {$count == 2 ? {nor2 nor3a nor3b} : {nor3a nor3b}}] $point $unique $name]
      } else {
        set groups {}
        for {set first 0} {$first < $count} {incr first 3} {
          lappend groups [spare_term nor [lrange $unique $first [expr {$first + 2}]] $point $name]
        }
        set net [spare_term and $groups $point $name]
      }
    }
    and {
      if {$count == 1} {
        set net [lindex $unique 0]
      } elseif {$count <= 4} {
        set net [spare_padded [expr {$count == 2 ? {and2a and2b and4} : {and4}}] $point $unique $name]
      } else {
        set groups {}
        for {set first 0} {$first < $count} {incr first 4} {
          lappend groups [spare_term and [lrange $unique $first [expr {$first + 3}]] $point $name]
        }
        set net [spare_term and $groups $point $name]
      }
    }
    or {
      if {$count == 1} {
        set net [lindex $unique 0]
      } elseif {$count == 2} {
        set net [spare_gate {or2a or2b or2c or2d} $point $unique $name]
      } else {
        set net [spare_gate {inva invb} $point [list [spare_term nor $unique $point $name]] $name]
      }
    }
    default {
      meco_error "no term of kind $kind"
    }
  }
  dict set ::meco_terms $key $net
  return $net
}

proc spare_padded {roles point inputs name} {
  set inst [take_spare $roles $point]
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  while {[llength $inputs] < $count} {
    lappend inputs [lindex $inputs end]
  }
  return [wire_spare $inst $inputs $name]
}

# Wire a spare's inputs by pin name
proc wire_spare_pins {inst pins output_name} {
  set net [new_net $output_name]
  reconnect [$inst getFirstOutput] $net
  foreach {pin input} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      meco_error "[$inst getName] has no pin $pin"
    }
    reconnect $iterm $input
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      meco_error "[$inst getName] pin [[$iterm getMTerm] getName] is left open"
    }
  }
  lassign [centre $inst] x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts [format "meco: %s (%s) at %.1f %.1f um drives %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $output_name]
  return $net
}

# Rebuild the top bits of a counter from the carry into its bit k
# The carry into bit k (c) arrives several gates before the bits above it are summed.
# For each bit i from k up, with the reset inactive,
#   next[i] = s ? v[i] : Q[i],  v[i] = Q[i] ^ (Q[i-1:k] all ones),  s = c & ~(Q[15:k] all ones)
# so that Q[15:k] + 1 is taken only below all ones, and all ones is held; both legs are
# zero in reset. The all-ones compare thus gates the select, which the carry makes late
# anyway, and not each bit's leg: with it in the legs, each leg was seven gates deep from
# QN, and the compare's extra loads slowed QN itself by 95 ps. One AOI22 on the inverted
# legs then takes s last, in place of the sum and the OR that forces it. An OAI22 serves
# too, as ~((s | ~leg0) & (~s | ~leg1)). Both are one stage: an AO22 (two) took 54 ps
# where an AOI22 took about 35. The carry nets come from simulating the routed base's
# netlist (scripts/meco_carries.py); the level's equivalence check proves the edit.
proc from_carry {prefix label flops qn carry_bit reset_high urgency middle} {
  set block [ord::get_db_block]
  set width [dict size $flops]
  if {![dict exists $::meco_carries $prefix $carry_bit]} {
    meco_error "no carry net into bit $carry_bit of $prefix"
  }
  set carry(1) ""
  set carry(0) ""
  foreach {name polarity} [dict get $::meco_carries $prefix $carry_bit] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      meco_error "no net $name in the database"
    }
    if {$carry($polarity) eq ""} {
      set carry($polarity) $net
    }
  }
  if {$carry(1) eq "" && $carry(0) eq ""} {
    meco_error "no carry net into bit $carry_bit of $prefix"
  }

  # Take the selecting gates first, the least slack nearest its register
  set bits {}
  for {set bit $carry_bit} {$bit < $width} {incr bit} {
    lappend bits [list [dict get $urgency $bit] $bit]
  }
  set muxes [dict create]
  set sum_x 0
  set sum_y 0
  foreach entry [lsort -real -increasing -index 0 $bits] {
    set bit [lindex $entry 1]
    set mux [take_spare {aoi22 oai22} [centre [dict get $flops $bit]]]
    dict set muxes $bit $mux
    lassign [centre $mux] x y
    incr sum_x $x
    incr sum_y $y
  }
  set centre [list [expr {$sum_x / [dict size $muxes]}] [expr {$sum_y / [dict size $muxes]}]]

  # The carry's net in the base drives the adder through an x1 gate. Loaded with every
  # selecting gate, it and its inverse took 60 ps each, and delayed the bits below k
  # that share them. So two spares take it, nearest the selecting gates, drive them, and
  # gate it with the all-ones compare of Q[15:k] (A): s = c & ~A and its inverse, as
  # AND2 and NAND2 of c and ~A, or NOR2 and OR2 of ~c and A.
  set upper [lmap other [lsort -integer [dict keys $flops]] {expr {$other >= $carry_bit ? [dict get $qn $other] : [continue]}}]
  set all_ones [spare_term nor $upper $middle meco_${label}_ones_from_$carry_bit]
  set source [expr {$carry(1) ne "" ? 1 : 0}]
  set source_net $carry($source)
  if {$source == 1} {
    set not_ones [spare_gate {inva invb} $middle [list $all_ones] meco_${label}_not_ones_from_$carry_bit]
    set carry(1) [spare_gate {and2a and2b} $centre [list $source_net $not_ones] meco_${label}_carry_${carry_bit}_1]
    set carry(0) [spare_gate {nand2} $centre [list $source_net $not_ones] meco_${label}_carry_${carry_bit}_0]
  } else {
    set carry(1) [spare_gate {nor2} $centre [list $source_net $all_ones] meco_${label}_carry_${carry_bit}_1]
    set carry(0) [spare_gate {or2a or2b or2c or2d} $centre [list $source_net $all_ones] meco_${label}_carry_${carry_bit}_0]
  }
  puts "meco: $label bits $carry_bit to [expr {$width - 1}] from the carry [$source_net getName] (polarity $source), gated with Q\[[expr {$width - 1}]:$carry_bit\] below all ones"

  # Bit i flips with the select where Q[i-1:k] are ones: ~v[i] = QN[i] ^ (Q[i-1:k] all ones)
  dict for {bit mux} $muxes {
    set point [centre $mux]
    set kind [string range [[$mux getMaster] getName] 0 2]
    set below [lmap other [lsort -integer [dict keys $flops]] {expr {$other >= $carry_bit && $other < $bit ? [dict get $qn $other] : [continue]}}]
    if {[llength $below] == 0} {
      set not_step [spare_term nor [list [dict get $qn $bit]] $point meco_${label}_not_step_$bit]
    } else {
      set flip [spare_term nor $below $middle meco_${label}_flip_$bit]
      set not_step [spare_gate {xor} $point [list [dict get $qn $bit] $flip] meco_${label}_not_step_$bit]
    }
    if {$kind ne "AO2"} {
      set leg_1 [spare_term or [list $not_step $reset_high] $point meco_${label}_leg1_n_$bit]
      set leg_0 [spare_term or [list [dict get $qn $bit] $reset_high] $point meco_${label}_leg0_n_$bit]
    } else {
      set leg_1 [spare_term nor [list $not_step $reset_high] $point meco_${label}_leg1_$bit]
      set leg_0 [spare_term nor [list [dict get $qn $bit] $reset_high] $point meco_${label}_leg0_$bit]
    }
    if {$kind eq "OAI"} {
      # ~((c | ~leg0) & (~c | ~leg1))
      set pins [list A1 $carry(1) A2 $leg_0 B1 $carry(0) B2 $leg_1]
    } else {
      # (c & leg1) | (~c & leg0), or its inverse on inverted legs
      set pins [list A1 $carry(1) A2 $leg_1 B1 $carry(0) B2 $leg_0]
    }
    set next [wire_spare_pins $mux $pins meco_${label}_next_$bit]
    set inst [dict get $flops $bit]
    reconnect [$inst findITerm D] $next
    lappend ::meco_flops $inst
  }
}

set forcing {}
set carried {}
foreach counter $counters {
  lassign $counter label flops middle reset_pin active step control prefix carry_bit
  set qn [dict create]
  set d [dict create]
  dict for {bit inst} $flops {
    dict set qn $bit [[$inst findITerm QN] getNet]
    dict set d $bit [[$inst findITerm D] getNet]
  }

  # Step 1: gate the holding net with the compare where it enters the counter's logic
  if {$step == 1 && $control ne ""} {
    lassign $control control_net hold_value loads
    lassign [ones_groups $label $qn $middle] upper top
    set low [spare_gate {inva invb} $middle [list [dict get $qn 0]] meco_${label}_ones_0]
    set ones [spare_gate {and4} $middle [list $upper $top $low $low] meco_${label}_ones]
    if {$hold_value == 1} {
      set gated [spare_gate {or2a or2b or2c or2d} $middle [list $control_net $ones] meco_${label}_enable]
    } else {
      set not_ones [spare_gate {inva invb} $middle [list $ones] meco_${label}_not_ones]
      set gated [spare_gate {and2a and2b} $middle [list $control_net $not_ones] meco_${label}_enable]
    }
    foreach iterm $loads {
      reconnect $iterm $gated
    }
    puts "meco: $label: [llength $loads] of the [llength [$control_net getITerms]] pins of [$control_net getName] moved to the gated net"
    lappend ::meco_flops {*}[dict values $flops]
    continue
  }

  # Otherwise force the next bits: an early term of the compare and the reset, and for
  # a step of 2 the late term NAND2(QN[0], next[1]) = Q[0] | ~next[1], which enters
  # last through an AND2x2 that drives eight forcing gates itself. With an AND4x1 and a
  # BUFx2 after it, that path missed by 40 ps. A step of 1 takes Q[0] into the early
  # term and drives each half through a BUFx2.
  set urgency [dict create]
  set late_slack [get_property [sta::db_to_sta_pin [[dict get $flops 1] findITerm D]] slack_max]
  dict for {bit inst} $flops {
    set slack [get_property [sta::db_to_sta_pin [$inst findITerm D]] slack_max]
    dict set urgency $bit [expr {$step == 2 ? min($slack, $late_slack - 100.0) : $slack}]
  }
  lassign [ones_groups $label $qn $middle] upper top
  lassign [reset_literal [$reset_pin getNet] $active $middle] reset_raw reset_level
  if {$reset_level == 1} {
    set reset_term [spare_gate {inva invb} $middle [list $reset_raw] meco_${label}_running]
    set reset_high $reset_raw
  } else {
    set reset_term $reset_raw
    set reset_high ""
  }
  if {$carry_bit < [dict size $flops]} {
    if {$reset_high eq ""} {
      set reset_high [spare_gate {inva invb} $middle [list $reset_raw] meco_${label}_reset]
    }
    lappend carried [list $prefix $label $flops $qn $carry_bit $reset_high $urgency $middle]
  }
  if {$step == 2} {
    set early [spare_gate {and4} $middle [list $upper $top $reset_term $reset_term] meco_${label}_early]
    set next_1 [next_before_reset [dict get $d 1] [$reset_pin getNet] $middle $label]
    puts "meco: $label takes next\[1\] from [$next_1 getName]"
    set late [spare_gate {nand2} $middle [list [dict get $qn 0] $next_1] meco_${label}_late]
  } else {
    set low [spare_gate {inva invb} $middle [list [dict get $qn 0]] meco_${label}_ones_0]
    set early [spare_gate {and4} $middle [list $upper $top $reset_term $low] meco_${label}_early]
  }
  foreach half {high low} bits {{15 14 13 12 11 10 9 8} {7 6 5 4 3 2 1 0}} {
    set bits [lmap bit $bits {expr {$bit < $carry_bit ? $bit : [continue]}}]
    if {[llength $bits] == 0} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach bit $bits {
      lassign [centre [dict get $flops $bit]] x y
      incr sum_x $x
      incr sum_y $y
    }
    set point [list [expr {$sum_x / [llength $bits]}] [expr {$sum_y / [llength $bits]}]]
    if {$step == 2} {
      set saturate [spare_gate {and2a and2b} $point [list $early $late] meco_${label}_saturate_$half]
    } else {
      set saturate [spare_gate {buf} $point [list $early] meco_${label}_saturate_$half]
    }
    foreach bit $bits {
      lappend forcing [list [dict get $urgency $bit] $bit $label [dict get $flops $bit] $saturate]
    }
  }
}

# Force each next bit to one while saturated
# The bits with the least slack take the nearest gates first.
foreach entry [lsort -real -increasing -index 0 $forcing] {
  lassign $entry urgency bit label inst saturate
  puts [format "meco: %s bit %d ranks at %.1f ps" $label $bit $urgency]
  set d_pin [$inst findITerm D]
  set old_net [$d_pin getNet]
  set next [spare_gate {or2a or2b or2c or2d} [centre $inst] [list $old_net $saturate] meco_${label}_next_$bit]
  reconnect $d_pin $next
  lappend ::meco_flops $inst
}

# Then the bits rebuilt from a carry, which have more slack than the forced bits' last
# gates once the carry is buffered
foreach entry $carried {
  from_carry {*}$entry
}

# Check that the edit kept every cell, its master and its place
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    meco_error "cell $name was added"
  }
  if {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    meco_error "cell $name was resized or moved"
  }
}
if {[llength [$block getInsts]] != [dict size $start_cells]} {
  meco_error "cells were removed"
}

# Time the edit on the global routes of the changed nets
estimate_parasitics -global_routing
foreach {scene spef} [list slow $::env(MECO_SPEF) fast $::env(MECO_SPEF) shift_slow $::env(MECO_SPEF) shift_fast $::env(MECO_SPEF)] {
  read_spef -corner $scene $spef
}
set slack_after [slack_figures]
report_slacks after $slack_after
set ends [lmap inst $::meco_flops {sta::db_to_sta_pin [$inst findITerm D]}]
report_checks -to $ends -path_delay max -corner slow -group_path_count [llength $ends] -format end
report_checks -to $ends -path_delay min -corner fast -group_path_count [llength $ends] -format end
report_checks -to $ends -path_delay max -corner slow
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Route again every net whose pins changed
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $start_pins [$net getName]] || [dict get $start_pins [$net getName]] ne [net_pins $net]} {
    touch $net
  }
}
set rerouted 0
dict for {name net} $::meco_touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}

# Write the record of the spares used and the slacks
set record [open $::env(REPORTS_DIR)/meco_changes.txt w]
puts $record [format "%-18s %10s %10s" "slack (ps)" before after]
foreach {scene setup hold} $slack_before {scene2 setup_after hold_after} $slack_after {
  puts $record [format "%-18s %10.1f %10.1f" "setup $scene" $setup $setup_after]
  puts $record [format "%-18s %10.1f %10.1f" "hold $scene" $hold $hold_after]
}
foreach inst $::meco_used {
  lassign [centre $inst] x y
  puts $record [format "used %s %s %.2f %.2f %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [[[$inst getFirstOutput] getNet] getName]]
}
foreach name [lsort [dict keys $::meco_touched]] {
  puts $record "rerouted $name"
}
close $record
puts "meco: [llength $::meco_used] spares used, $rerouted nets to route again"

# Route the changed nets, globally and then in detail, the rest as they lie
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/meco_congestion.rpt
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
if {![design_is_routed]} {
  meco_error "the design has unrouted nets"
}
if {[file exists $drc_report] && [file size $drc_report] > 0} {
  meco_error "the router left violations, listed in $drc_report"
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
write_db $::env(MECO_ROUTE_DB)
