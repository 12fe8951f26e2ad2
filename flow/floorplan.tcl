# Floorplan

# Swap in the scan flops first, so that the core is sized with them
source $::env(FLOW_SCRIPTS)/scan_swap.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Measure cells and macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Plan the delay line
# Macros keep R0 (pins west) or MY (pins east), and each slice's three banks face one
# 20 um channel, whose rows stay wider than 14 um inside the row halos and get taps.
# Columns run west to east, with channels A, B and C after columns 0, 2 and 4:
#   0 | A | 1 2 | B | 3 4 | C | 5
# Slices 0 and 2 put two banks north and one south, slice 1 one north and two south.
set macro_width [expr {double([[$db findMaster fakeregfile_128x64] getWidth]) / $dbu}]
set delay_height [expr {double([[$db findMaster fakeregfile_128x64] getHeight]) / $dbu}]
set bin_height [expr {double([[$db findMaster fakeregfile_64x64] getHeight]) / $dbu}]
set channel 20.0
set column_offsets [list 0.0 \
  [expr {$macro_width + $channel}] \
  [expr {2 * $macro_width + $channel}] \
  [expr {3 * $macro_width + 2 * $channel}] \
  [expr {4 * $macro_width + 2 * $channel}] \
  [expr {5 * $macro_width + 3 * $channel}]]
set span [expr {6 * $macro_width + 3 * $channel}]
# slice,bank {column row orientation}
set delay_places {
  0,0 {0 N MY}  0,1 {1 N R0}  0,2 {1 S R0}
  1,0 {2 N MY}  1,1 {2 S MY}  1,2 {3 S R0}
  2,0 {4 N MY}  2,1 {5 N R0}  2,2 {4 S MY}
}

# Count the groups of touching macros in each row, each of which cuts its rows once more
# The two bin macros face their own channel in the north row.
set cuts {N 2 S 0}
foreach row {N S} {
  set columns {}
  foreach place [dict values $delay_places] {
    if {[lindex $place 1] eq $row} {
      lappend columns [lindex $place 0]
    }
  }
  set previous ""
  foreach column [lsort -integer -unique $columns] {
    if {$previous eq "" ||
        [lindex $column_offsets $column] - [lindex $column_offsets $previous] > $macro_width + 0.01} {
      dict incr cuts $row
    }
    set previous $column
  }
}

# Size the core for the target utilization, taps included
# Rows come in multiples of 8, so that the core's edges lie on the 0.048 um M4 grid of
# the macros' pins. The height is set near half the width, and the width then fits the area.
set utilization $::env(FLOOR_UTILIZATION)
set margin $::env(CORE_MARGIN)
set tap [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {double([$tap getWidth]) * [$tap getHeight] / $dbu / $dbu}]
set band_rows [expr {($delay_height + $::env(MACRO_ROWS_HALO_Y)) / $row_height}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
for {set pass 0} {$pass < 4} {incr pass} {
  set rows [expr {8 * int(round(sqrt($core_area / 2.0) / $row_height / 8))}]
  set core_height [expr {$rows * $row_height}]
  set sites [expr {int(ceil($core_area / $core_height / $site_width))}]
  set core_width [expr {$sites * $site_width}]
  # Count an endcap at each end of a row piece and a tap every 75 um of row
  set pieces [expr {$rows + ([dict get $cuts N] + [dict get $cuts S]) * $band_rows}]
  set taps [expr {2 * $pieces + $rows * $core_width / 75.0}]
  set core_area [expr {($cell_area + $macro_area + $taps * $tap_area) / $utilization}]
}

# Keep the signed-off outline where one is given
# The chip's floorplan holds the block's outline, so a derivative release keeps it
# even where its own cell area would size the core differently.
if {[info exists ::env(FLOOR_CORE_SIZE)] && $::env(FLOOR_CORE_SIZE) ne ""} {
  lassign $::env(FLOOR_CORE_SIZE) core_width core_height
  set rows [expr {int(round($core_height / $row_height))}]
  set pieces [expr {$rows + ([dict get $cuts N] + [dict get $cuts S]) * $band_rows}]
  set taps [expr {2 * $pieces + $rows * $core_width / 75.0}]
}
set core_lx $margin
set core_ly $margin
set core_ux [expr {$margin + $core_width}]
set core_uy [expr {$margin + $core_height}]
initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 [expr {$core_ux + $margin}] [expr {$core_uy + $margin}]] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $::env(MAKE_TRACKS)
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, %d rows, %.1f%% at %.0f taps" \
  $cell_area $macro_area $core_width $core_height $rows \
  [expr {100.0 * ($cell_area + $macro_area + $taps * $tap_area) / ($core_width * $core_height)}] $taps]

# Share the width between the west and east logic
# West holds ingress, estimator and register file, east the phasors and derotator.
# The delay line and its band take the middle.
set west_area 0.0
set east_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  switch -regexp -- [$inst getName] {
    {^u_(ingress|estimator|regfile)\.} { set west_area [expr {$west_area + $area}] }
    {^u_(phasor|derotator)\.} { set east_area [expr {$east_area + $area}] }
  }
}

# Find the macros
set delay_macros {}
set bin_macros {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeregfile_128x64 { lappend delay_macros $inst }
    fakeregfile_64x64 { lappend bin_macros $inst }
  }
}
if {[llength $delay_macros] != 9 || [llength $bin_macros] != 2} {
  error "floorplan: expected 9 delay-line and 2 bin macros, found [llength $delay_macros] and [llength $bin_macros]"
}

# Place the delay line where the west and east logic share the remaining width by area
set bin_area [expr {2 * $macro_width * $bin_height}]
set free_width [expr {$core_width - $span}]
set delay_lx [expr {$core_lx + $free_width * ($west_area + $bin_area) / ($west_area + $bin_area + $east_area)}]
set delay_lx [expr {$site_width * round($delay_lx / $site_width)}]
if {[info exists ::env(FLOOR_DELAY_X)] && $::env(FLOOR_DELAY_X) ne ""} {
  set delay_lx $::env(FLOOR_DELAY_X)
}
set north_y [expr {$core_uy - $delay_height}]
puts "floorplan: delay line from $delay_lx um, west logic [format %.0f $west_area] um2, east [format %.0f $east_area] um2"

proc place_fixed {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %s %s at %.3f %.3f" [$inst getName] $orient $x $y]
}

foreach inst $delay_macros {
  if {![regexp {g_slice\D*(\d+)\D*g_bank\D*(\d+)} [$inst getName] -> slice bank]} {
    error "floorplan: no slice and bank in [$inst getName]"
  }
  lassign [dict get $delay_places $slice,$bank] column row orient
  set y [expr {$row eq "N" ? $north_y : $core_ly}]
  place_fixed $inst [expr {$delay_lx + [lindex $column_offsets $column]}] $y $orient
}

# Put the bin macros against the north edge, facing a channel, west of the delay line
set bin_gap 15.0
set bin_lx [expr {$delay_lx - $bin_gap - 2 * $macro_width - $channel}]
set bin_lx [expr {$site_width * round($bin_lx / $site_width)}]
# The bin macro is 28 um high, so it drops 16 nm below the edge to keep its pins on the M4 grid.
set bin_y [expr {0.048 * floor(($core_uy - $bin_height) / 0.048 + 1e-6)}]
foreach inst $bin_macros x [list $bin_lx [expr {$bin_lx + $macro_width + $channel}]] orient {MY R0} {
  place_fixed $inst $x $bin_y $orient
}

# Apply the layout tool's own settings before placement
# They are kept in the database, so every later step follows them.
source $::env(LAYOUT_SETTINGS)
