# Crossings

if {$::cfo_mode ne "shift"} {
  # Bound the write side's crossings into clk_dsp to one clk_dsp period
  # The Gray pointer and running level go through synchronizers, and the side ring and burst table are read well after they are written.
  set_max_delay 714 -ignore_clock_latency -from [get_clocks clk_adc] -to [get_clocks clk_dsp]
  # Check no hold from clk_adc to clk_dsp, whose phase is unknown
  set_false_path -hold -from [get_clocks clk_adc] -to [get_clocks clk_dsp]

  # Bound the control copies to one period of each fast clock
  # The held bus is stable while its request passes the fast synchronizer.
  set_max_delay 714 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_adc]
  # Check no hold from clk_cfg to clk_adc, which are unrelated
  set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_adc]
  # The held bus is stable while its request passes the fast synchronizer.
  set_max_delay 714 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_dsp]
  # Check no hold from clk_cfg to clk_dsp, which are unrelated
  set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_dsp]

  # Bound the status snapshots and levels to one clk_cfg period
  # The snapshot is held while its acknowledge passes the clk_cfg synchronizer.
  set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_adc] -to [get_clocks clk_cfg]
  # Check no hold from clk_adc to clk_cfg, which are unrelated
  set_false_path -hold -from [get_clocks clk_adc] -to [get_clocks clk_cfg]
  # The snapshot is held while its acknowledge passes the clk_cfg synchronizer.
  set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_dsp] -to [get_clocks clk_cfg]
  # Check no hold from clk_dsp to clk_cfg, which are unrelated
  set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks clk_cfg]
}

# Bound the reset pins to one period of their domain
# Each is asserted asynchronously and released through its domain's reset synchronizer.
set_max_delay 714 -ignore_clock_latency -from [get_ports rst_adc_n]
# rst_dsp_n resets the clk_dsp synchronizer and controller asynchronously.
set_max_delay 714 -ignore_clock_latency -from [get_ports rst_dsp_n]
# rst_cfg_n resets the register port's synchronizer asynchronously.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_cfg_n]

# Bound the capture request to one fast clock period
# The tester drives it asynchronously into a synchronizer in each controller. The zero delays only make the timer count the first stages as constrained. The bound replaces their setup check, and hold is not checked.
set_input_delay 0 -clock clk_adc [get_ports test_capture]
set_input_delay 0 -clock clk_dsp -add_delay [get_ports test_capture]
set_max_delay 714 -ignore_clock_latency -from [get_ports test_capture]
set_false_path -hold -from [get_ports test_capture]
