# Spare cells

source $::env(FLOW_SCRIPTS)/clock_domains.tcl

# The stock flow sources hooks inside a procedure, and the procedures below share these
global rows fixed blocked placed site_width row_height

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Cells of one module, by row
# Every input is tied low by the module's own tie cell and every output is left open.
set spare_rows {
  {flop SDFHx1 xor XOR2x1 aoi22 AOI22x1 oai22 OAI22x1 ao22 AO22x1 nand3 NAND3x1 delay HB1xp67 tie TIELOx1}
  {nor3a NOR3x1 nor3b NOR3x1 and4 AND4x1 or2a OR2x2 or2b OR2x2 or2c OR2x2 or2d OR2x2 and2a AND2x2 and2b AND2x2
   nand2 NAND2x1 nor2 NOR2x1 inva INVx2 invb INVx2 buf BUFx2}
}
lassign $::env(SPARE_PITCH) pitch_x pitch_y
set pitch_x [expr {round($pitch_x * $dbu)}]
set pitch_y [expr {round($pitch_y * $dbu)}]
set channel [expr {round($::env(SPARE_PIN_CHANNEL) * $dbu)}]
set min_cells $::env(SPARE_MIN_CELLS)

proc boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc percentile {values fraction} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}

# Find the rows, the site and the fixed cells that a module must keep clear of
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
}
set core [$block getCoreArea]

# Keep out of the macros, their halos and the channels at their pin edges
# Global routing was short of M6 tracks beside the delay-line macros' pin edges,
# so no module goes within SPARE_PIN_CHANNEL of a macro's pin side.
set blocked {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set halo [expr {round(2.0 * $dbu)}]
  set x0 [expr {[$box xMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set pin_x {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      set pin_box [$iterm getBBox]
      lappend pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    }
  }
  set mean_x [expr {([tcl::mathop::+ {*}$pin_x]) / [llength $pin_x]}]
  if {$mean_x < ([$box xMin] + [$box xMax]) / 2} {
    set x0 [expr {[$box xMin] - $channel}]
  } else {
    set x1 [expr {[$box xMax] + $channel}]
  }
  lappend blocked [list $x0 [expr {[$box yMin] - $halo}] $x1 [expr {[$box yMax] + $halo}]]
}

# Keep clear of the west and east port edges
# The port buffers stand in the first columns of cells along them, and with modules
# 6.5 um from the east edge the output buffers drew 0.10 mW more on longer wires.
set port_band [expr {round($::env(SPARE_PORT_BAND) * $dbu)}]
lappend blocked [list [$core xMin] [$core yMin] [expr {[$core xMin] + $port_band}] [$core yMax]]
lappend blocked [list [expr {[$core xMax] - $port_band}] [$core yMin] [$core xMax] [$core yMax]]

# Collect the placed cells and the fixed ones
set fixed {}
set placed {}
set unit_points [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst isFixed]} {
    lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    continue
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend placed [list $x $y $inst]
  if {[regexp {^\\?(u_[a-z_]+)\.} [$inst getName] -> unit] && $unit in $::env(SPARE_CONTROL_UNITS)} {
    dict lappend unit_points $unit [list $x $y]
  }
}

# Lay the lattice points: the pitch over the core, and half the pitch over the
# middle half of each control unit's cells, grown by half a pitch
set points [dict create]
for {set x [expr {[$core xMin] + $pitch_x / 2}]} {$x < [$core xMax]} {incr x $pitch_x} {
  for {set y [expr {[$core yMin] + $pitch_y / 2}]} {$y < [$core yMax]} {incr y $pitch_y} {
    dict set points [list $x $y] base
  }
}
set half_x [expr {$pitch_x / 2}]
set half_y [expr {$pitch_y / 2}]
dict for {unit unit_xy} $unit_points {
  set xs [lmap point $unit_xy {lindex $point 0}]
  set ys [lmap point $unit_xy {lindex $point 1}]
  set x0 [expr {[percentile $xs 0.25] - $half_x}]
  set x1 [expr {[percentile $xs 0.75] + $half_x}]
  set y0 [expr {[percentile $ys 0.25] - $half_y}]
  set y1 [expr {[percentile $ys 0.75] + $half_y}]
  set first_x [expr {[$core xMin] + $pitch_x / 2 + $half_x * int(ceil(double($x0 - [$core xMin] - $pitch_x / 2) / $half_x))}]
  set first_y [expr {[$core yMin] + $pitch_y / 2 + $half_y * int(ceil(double($y0 - [$core yMin] - $pitch_y / 2) / $half_y))}]
  for {set x $first_x} {$x <= $x1} {incr x $half_x} {
    for {set y $first_y} {$y <= $y1} {incr y $half_y} {
      if {![dict exists $points [list $x $y]]} {
        dict set points [list $x $y] control
      }
    }
  }
}

# Count the placed cells around each point, to leave out empty ground
proc cells_near {x y reach_x reach_y} {
  set count 0
  foreach cell $::placed {
    lassign $cell cx cy
    if {abs($cx - $x) <= $reach_x && abs($cy - $y) <= $reach_y} {
      incr count
    }
  }
  return $count
}

# Place cells from a start point along a row, stepping past fixed cells
proc fit_row {row_y x_start widths} {
  foreach row $::rows {
    lassign $row y row_x0 row_x1 orient
    if {$y != $row_y || $x_start < $row_x0 || $x_start >= $row_x1} {
      continue
    }
    set x [expr {$row_x0 + $::site_width * int(ceil(double($x_start - $row_x0) / $::site_width))}]
    set places {}
    foreach width $widths {
      set moved 1
      while {$moved} {
        set moved 0
        set box [list $x $row_y [expr {$x + $width}] [expr {$row_y + $::row_height}]]
        foreach other [concat $::fixed $::blocked] {
          if {[boxes_overlap $box $other]} {
            set x [expr {$row_x0 + $::site_width * int(ceil(double([lindex $other 2] - $row_x0) / $::site_width))}]
            set moved 1
          }
        }
      }
      if {$x + $width > $row_x1} {
        return {}
      }
      lappend places [list $x $orient]
      incr x $width
    }
    return $places
  }
  return {}
}

# Place each module's two rows around its point, in rows clear of macros and fixed cells
set module 0
set module_list {}
set spare_cells 0
set spare_area 0.0
foreach point [lsort -index 0 -integer [lsort -index 1 -integer [dict keys $points]]] {
  lassign $point x y
  set kind [dict get $points $point]
  set reach_x [expr {([dict get $points $point] eq "base" ? $pitch_x : $half_x) / 2}]
  set reach_y [expr {([dict get $points $point] eq "base" ? $pitch_y : $half_y) / 2}]
  if {[cells_near $x $y $reach_x $reach_y] < $min_cells} {
    continue
  }
  set row_y [expr {[$core yMin] + $row_height * int(floor(double($y - [$core yMin]) / $row_height))}]
  set layout {}
  foreach cells $spare_rows {
    set widths {}
    foreach {role cell} $cells {
      lappend widths [[$db findMaster ${cell}_ASAP7_75t_R] getWidth]
    }
    set row_width [tcl::mathop::+ {*}$widths]
    set start_x [expr {max($x - $row_width / 2, [$core xMin] + $port_band)}]
    set start_x [expr {min($start_x, [$core xMax] - $port_band - $row_width)}]
    # Step aside by up to 4 um where a tap cell or a band is in the way
    foreach offset {0 -2 2 -4 4} {
      set places [fit_row $row_y [expr {$start_x + round($offset * $dbu)}] $widths]
      if {$places ne ""} {
        break
      }
    }
    if {$places eq ""} {
      set layout ""
      break
    }
    lappend layout [list $cells $places $row_y]
    incr row_y $row_height
  }
  if {$layout eq ""} {
    puts [format "spares: no room at %.1f %.1f um" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    continue
  }

  # Create the cells, fixed in place, and tie their inputs to the module's tie cell
  set name [format "spare_%03d" [incr module]]
  set tie_net [odb::dbNet_create $block ${name}_tie_net]
  set members {}
  foreach row $layout {
    lassign $row cells places cell_y
    foreach {role cell} $cells place $places {
      lassign $place cell_x orient
      set inst [odb::dbInst_create $block [$db findMaster ${cell}_ASAP7_75t_R] ${name}_$role]
      $inst setOrient $orient
      $inst setLocation $cell_x $cell_y
      $inst setPlacementStatus FIRM
      lappend members $inst
      lappend fixed [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]]
      set spare_area [expr {$spare_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
      incr spare_cells
    }
  }
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      } elseif {[$iterm isOutputSignal] && [string match *_tie [$inst getName]]} {
        $iterm connect $tie_net
      }
    }
    # Keep repair off every spare but the flop, which the tree builder must be free to pass
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
  }
  $tie_net setDoNotTouch 1

  # Name the module's clock domain and unit after the registers and cells around it
  set count [dict create clk_adc 0 clk_dsp 0 clk_cfg 0]
  set units [dict create]
  foreach cell $placed {
    lassign $cell cx cy inst
    if {abs($cx - $x) > $reach_x || abs($cy - $y) > $reach_y} {
      continue
    }
    if {[regexp {^\\?(u_[a-z_]+)\.} [$inst getName] -> unit]} {
      dict incr units $unit
    }
    if {[[$inst getMaster] isSequential]} {
      set domain [clock_domain $inst]
      if {[dict exists $count $domain]} {
        dict incr count $domain
      }
    }
  }
  set domain [lindex [lsort -stride 2 -index 1 -integer -decreasing $count] 0]
  set unit [lindex [lsort -stride 2 -index 1 -integer -decreasing $units] 0]
  set box_x [lmap inst $members {expr {[[$inst getBBox] xMin] + [[$inst getBBox] xMax]}}]
  set box_y [lmap inst $members {expr {[[$inst getBBox] yMin] + [[$inst getBBox] yMax]}}]
  set centre_x [expr {([tcl::mathfunc::min {*}$box_x] + [tcl::mathfunc::max {*}$box_x]) / 4.0 / $dbu}]
  set centre_y [expr {([tcl::mathfunc::min {*}$box_y] + [tcl::mathfunc::max {*}$box_y]) / 4.0 / $dbu}]
  lappend module_list [list $name $kind $domain $unit $centre_x $centre_y \
    [dict get $count clk_adc] [dict get $count clk_dsp] [dict get $count clk_cfg]]
}

# Write the modules' places for the record
set report [open $::env(REPORTS_DIR)/spares.tsv w]
puts $report "module\tgrid\tdomain\tunit\tx_um\ty_um\tadc_registers\tdsp_registers\tcfg_registers"
foreach entry $module_list {
  puts $report [join [lreplace $entry 4 5 [format %.2f [lindex $entry 4]] [format %.2f [lindex $entry 5]]] "\t"]
}
close $report
set by_domain [dict create]
set by_kind [dict create]
foreach entry $module_list {
  dict incr by_domain [lindex $entry 2]
  dict incr by_kind [lindex $entry 1]
}
puts [format "spares: %d modules, %d cells, %.1f um2; by grid %s; by domain %s" \
  [llength $module_list] $spare_cells $spare_area $by_kind $by_domain]
