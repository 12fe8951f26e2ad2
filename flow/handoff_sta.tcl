# Hand-off views in a plain timer

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}

switch $::env(HANDOFF_STEP) {
  sdc {
    # Read the routed netlist
    read_verilog $::env(HANDOFF_NETLIST)
    link_design vologda_cfo

    # Read the constraints and catch every message they give
    puts "sdc: reading $::env(HANDOFF_SDC)"
    sta::redirect_string_begin
    set failed [catch {read_sdc $::env(HANDOFF_SDC)} message]
    set text [sta::redirect_string_end]
    if {$failed} {
      append text $message\n
    }
    set messages [regexp -all -inline -line {^.*(?:Warning|Error).*$} $text]
    foreach line $messages {
      puts "sdc: $line"
    }
    if {[llength $messages]} {
      puts "sdc: FAIL, $::env(HANDOFF_SDC) gave [llength $messages] messages"
      exit 1
    }
    puts "sdc: $::env(HANDOFF_SDC) reads cleanly with [llength [all_clocks]] clocks"
  }

  model {
    # Write a chip top that holds the block as a cell of its timing model
    read_liberty $::env(HANDOFF_MODEL)
    set library [get_name [lindex [get_libs vologda_cfo*] 0]]
    set declarations {}
    set connections {}
    foreach pin [get_lib_pins $library/vologda_cfo/*] {
      if {[$pin is_bus_bit]} continue
      set name [get_name $pin]
      set range ""
      if {[$pin is_bus]} {
        set indices [lmap bit [get_lib_pins $library/vologda_cfo/$name\[*\]] { scan [get_name $bit] {%*[^[][%d]} }]
        set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
      }
      lappend declarations "  [get_property $pin direction] $range$name;"
      lappend connections "    .$name\($name\)"
    }
    set stream [open $::env(HANDOFF_WRAPPER) w]
    puts $stream "// Chip top for the timing model, written by flow/handoff_sta.tcl"
    puts $stream "module chip ([join [lmap line $declarations { string trimright [lindex $line end] {;} }] {, }]);"
    puts $stream [join $declarations \n]
    puts $stream "  vologda_cfo u_block (\n[join $connections ,\n]\n  );\nendmodule"
    close $stream
    read_verilog $::env(HANDOFF_WRAPPER)
    link_design chip

    # Create the chip's clocks, drivers and loads
    create_clock -name clk_adc -period 714 [get_ports clk_adc]
    create_clock -name clk_dsp -period 714 [get_ports clk_dsp]
    create_clock -name clk_cfg -period 10000 [get_ports clk_cfg]
    set_clock_uncertainty -setup 24 [all_clocks]
    set_clock_uncertainty -hold 8 [all_clocks]
    set_propagated_clock [all_clocks]
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
    set_load 4 [all_outputs]

    # Set the port budgets on the chip's own registers
    # They are clocked when the block's reference register is, early for one check and late for the other, as the block's budgets count.
    set stream [open $::env(HANDOFF_FIGURES)]
    set figures [read $stream]
    close $stream
    lassign [dict get $figures arrival clk_adc] early late
    set_input_delay [expr {360 + $late}] -max -clock clk_adc [get_ports adc_*]
    set_input_delay $early -min -clock clk_adc [get_ports adc_*]
    lassign [dict get $figures arrival clk_dsp] early late
    set_output_delay [expr {400 - $early}] -max -clock clk_dsp [get_ports dsp_*]
    set_output_delay [expr {-$late}] -min -clock clk_dsp [get_ports dsp_*]
    lassign [dict get $figures arrival clk_cfg] early late
    set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
    set cfg_outputs [get_ports {cfg_ack cfg_rdata*}]
    set_input_delay [expr {4500 + $late}] -max -clock clk_cfg $cfg_inputs
    set_input_delay $early -min -clock clk_cfg $cfg_inputs
    set_output_delay [expr {4500 - $early}] -max -clock clk_cfg $cfg_outputs
    set_output_delay [expr {-$late}] -min -clock clk_cfg $cfg_outputs

    # Compare each port group's worst slack with the block's own
    # The tolerance gives how much more slack a model may show than the block, then how much less.
    lassign $::env(HANDOFF_TOLERANCE) optimistic pessimistic
    set faults 0
    dict for {group where} [dict get $figures ports] {
      lassign $where side ports
      foreach {check delay} {setup max hold min} {
        set slacks [lmap path [find_timing_paths -path_delay $delay $side [get_ports $ports]] { get_property $path slack }]
        set block [dict get $figures slack $group $check]
        if {![llength $slacks]} {
          puts "model: $::env(HANDOFF_CORNER) $group $check: block [format %.2f $block], no path through the model"
          incr faults
          continue
        }
        set model [tcl::mathfunc::min {*}$slacks]
        set difference [expr {$model - $block}]
        set verdict [expr {$difference > $optimistic || $difference < -$pessimistic ? "FAIL" : "pass"}]
        puts [format "model: %s %-7s %-5s block %8.2f  model %8.2f  difference %+6.2f ps  %s" \
          $::env(HANDOFF_CORNER) $group $check $block $model $difference $verdict]
        if {$verdict eq "FAIL"} {
          incr faults
        }
      }
    }
    if {$faults} {
      puts "model: FAIL, $faults figures of $::env(HANDOFF_MODEL) beyond +$optimistic/-$pessimistic ps of the block"
      exit 1
    }
    puts "model: $::env(HANDOFF_MODEL) is within +$optimistic/-$pessimistic ps of the block at every port group"
  }

  default {
    error "unknown step '$::env(HANDOFF_STEP)'"
  }
}
