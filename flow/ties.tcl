# Tie cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Share a tie among at most 32 pins, those of one macro within a run of 12 um of its
# pin column, others within 10 um of each other
# The kit's Liberty sets no capacitance or fanout limit on tie outputs, so the bound is
# the wire and the fanout that the layout tool takes for a shared tie.
set tie_pins 32
set macro_span 12.0
set cluster_reach 10.0

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Collect the pins held by tie cells, by polarity
# Ties on ports keep their own cell, and so does each spare module.
set masters [dict create]
set loads [dict create high {} low {}]
set old_ties {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^TIE(HI|LO)} [$master getName] -> kind] || [string match spare_* [$inst getName]]} {
    continue
  }
  set net [[$inst getFirstOutput] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set polarity [expr {$kind eq "HI" ? "high" : "low"}]
  dict set masters $polarity $master
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      dict lappend loads $polarity $iterm
    }
  }
  lappend old_ties $inst
}

# Group the macro pins by macro and polarity, split where a run of pins grows too long
# The run is cut along the macro's pin column, so that each tie net stays short.
set groups {}
foreach polarity {high low} {
  set by_macro [dict create]
  set others {}
  foreach iterm [dict get $loads $polarity] {
    lassign [pin_centre $iterm] x y
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      dict lappend by_macro [$inst getName] [list $iterm $x $y]
    } else {
      lappend others [list $iterm $x $y]
    }
  }
  dict for {macro pins} $by_macro {
    set group {}
    foreach pin [lsort -integer -index 2 $pins] {
      if {[llength $group] > 0 &&
          ([lindex $pin 2] - [lindex $group 0 2] > $macro_span * $dbu || [llength $group] >= $tie_pins)} {
        lappend groups [list $polarity $macro $group]
        set group {}
      }
      lappend group $pin
    }
    lappend groups [list $polarity $macro $group]
  }

  # Gather the other pins around the westmost pin left, within reach of it
  set others [lsort -integer -index 1 $others]
  while {[llength $others] > 0} {
    lassign [lindex $others 0] seed_iterm seed_x seed_y
    set group {}
    set rest {}
    foreach pin $others {
      lassign $pin iterm x y
      if {[llength $group] < $tie_pins &&
          abs($x - $seed_x) + abs($y - $seed_y) <= $cluster_reach * $dbu} {
        lappend group $pin
      } else {
        lappend rest $pin
      }
    }
    lappend groups [list $polarity "" $group]
    set others $rest
  }
}

# Drive each group from a new tie cell at the centre of its pins
# A macro's tie stands clear of its pin edge, on the side away from the macro. The nets
# are kept whole, because the layout tool's repair otherwise gives each macro pin a
# tie cell of its own again.
set index 0
foreach entry $groups {
  lassign $entry polarity macro group
  set name tie_${polarity}_[incr index]
  set tie [odb::dbInst_create $block [dict get $masters $polarity] $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$tie getFirstOutput] connect $net
  set sum_x 0
  set sum_y 0
  foreach pin $group {
    lassign $pin iterm x y
    $iterm disconnect
    $iterm connect $net
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $group]}]
  set y [expr {$sum_y / [llength $group]}]
  if {$macro ne ""} {
    set box [[$block findInst $macro] getBBox]
    set side [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? -1 : 1}]
    set x [expr {$x + $side * round(3.0 * $dbu)}]
  }
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set_dont_touch [get_nets [$net getName]]
}

# Remove the old tie cells, whose nets now hold nothing
foreach inst $old_ties {
  set net [[$inst getFirstOutput] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
puts "ties: [llength $old_ties] tie cells replaced by [llength $groups]"
