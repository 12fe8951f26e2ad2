# Hold repair in shift mode

# Time shift beside the flow's mode and repair its hold
# The flow's constraints hold scan_en low, so the scan inputs and the crossings, whose
# ends all run on scan_clk in shift, are timed for hold only here. The flow's mode is
# set up afresh first, because the first mode replaces the default one.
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
estimate_parasitics {*}$shift_parasitics

# Take the late scan_clk arrival at a pin in shift at SS
proc scan_arrival {pin} {
  with_output_to_variable text {report_arrival -scene shift_slow $pin}
  if {![regexp {\(scan_clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "shift_hold: no scan_clk arrival at $pin"
  }
  return $late
}

# Even out the domains in shift with delay ahead of each mux's scan_clk input
# Crossings and scan inputs then see the skew of the trees alone. Each domain's
# registers are taken to lag the mux input by the tree measured in the flow's mode.
if {[info exists scan_tree_latency]} {
  set latest 0.0
  dict for {mux latency} $scan_tree_latency {
    set latest [expr {max($latest, [scan_arrival $mux/B1] + $latency)}]
  }
  dict for {mux latency} $scan_tree_latency {
    set stages 0
    while {[scan_arrival $mux/B1] + $latency < $latest - 10.0 && $stages < 16} {
      set block [ord::get_db_block]
      lassign [inst_centre [$block findInst $mux]] x y
      set dbu [$block getDbUnitsPerMicron]
      set name scan_delay_[string map {. _} $mux]_[incr stages]
      # Lift the mux's dont_touch for the edit alone
      [$block findInst $mux] setDoNotTouch 0
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $mux/B1] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name ${name}_net
      [$block findInst $mux] setDoNotTouch 1
      estimate_parasitics {*}$shift_parasitics
    }
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match scan_delay_* [$inst getName]]} {
        $inst setDoNotTouch 1
      }
    }
    puts [format "shift_hold: %s registers at %.1f ps in shift, %d delay stages" $mux \
      [expr {[scan_arrival $mux/B1] + $latency}] $stages]
  }

  # Read the shift constraints again, so the port budgets count from the evened arrivals
  set ::SIGNOFF_MODE shift
  source $::env(FLOW_CONSTRAINTS)
  unset ::SIGNOFF_MODE
}

puts [format "shift_hold: worst hold %.1f ps at slow, %.1f ps at fast" \
  [sta::worst_slack -min -corner shift_slow] [sta::worst_slack -min -corner shift_fast]]

# Keep the new buffers, which the flow's mode does not see
set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] 1
}

# Let hold repair use the kit's hold buffers, as after the clock tree
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set_dont_use $delay_cells

set added 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![dict exists $before [$inst getName]]} {
    $inst setDoNotTouch 1
    incr added
  }
}
puts [format "shift_hold: %d buffers, worst hold %.1f ps at slow, %.1f ps at fast" $added \
  [sta::worst_slack -min -corner shift_slow] [sta::worst_slack -min -corner shift_fast]]
set_mode flow
