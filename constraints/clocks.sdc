# Clocks

# Create the fast clocks
create_clock -name clk_adc -period 714 [get_ports clk_adc]
create_clock -name clk_dsp -period 714 [get_ports clk_dsp]

# Create the slow clocks
# Only shift runs the flops on scan_clk. There the register port's clock mux drops clk_cfg, which then reaches no flop.
if {$::cfo_mode eq "shift"} {
  create_clock -name scan_clk -period 10000 [get_ports scan_clk]
} else {
  create_clock -name clk_cfg -period 10000 [get_ports clk_cfg]
}

# Set the uncertainty
set_clock_uncertainty -setup 24 [get_clocks {clk_adc clk_dsp}]
set_clock_uncertainty -hold 8 [get_clocks {clk_adc clk_dsp}]
if {$::cfo_mode eq "shift"} {
  set_clock_uncertainty -setup 300 [get_clocks scan_clk]
  set_clock_uncertainty -hold 8 [get_clocks scan_clk]
} else {
  set_clock_uncertainty -setup 24 [get_clocks clk_cfg]
  set_clock_uncertainty -hold 8 [get_clocks clk_cfg]
}

# Propagate once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Derate for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the register-file macros twice as much
# Their Liberty has a typical view only, which stands in at the slow and fast corners.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]
