# Routed timing report

source $::env(FLOW_SCRIPTS)/report.tcl

# Extract the routed wires again with OpenROAD's extractor, which sign-off runs
# The layout tool's own extractor counts the metal that crosses above and below a wire about
# 1.4 times as heavily, which gave release 1.1 11% more capacitance and 6 ps less setup slack
# than sign-off. OpenROAD can't read the layout tool's database, so it reads the final DEF.
set cuts {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT"} {
    lappend cuts [$layer getName] [$layer getResistance]
  }
}
set spef $::env(RESULTS_DIR)/6_final.spef
file delete $spef
set ::env(EXTRACT_LEFS) [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
set ::env(EXTRACT_DEF) $::env(RESULTS_DIR)/6_final.def
set ::env(EXTRACT_CUTS) $cuts
set ::env(EXTRACT_SPEF) $spef
exec openroad -exit -no_splash -no_init -threads $::env(NUM_CORES) $::env(FLOW_SCRIPTS)/extract.tcl \
  > $::env(LOG_DIR)/6_extract.log 2>@1
puts "final_report: extracted $spef, log in $::env(LOG_DIR)/6_extract.log"

# Read the extracted parasitics at each corner
# The stock report reads them once, which leaves the fast corner's hold a few ps off.
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
report_stage $::env(FLOW_OUT)/6_final 0

# Analyze the grid and write the stock metrics again on these parasitics
# The stock step ran both on the layout tool's own extraction, read once, which read the
# worst setup about 4 ps lower than sign-off. Both overwrite their earlier reports.
foreach {net voltage} [concat $::env(PWR_NETS_VOLTAGES) $::env(GND_NETS_VOLTAGES)] {
  set_pdnsim_net_voltage -net $net -voltage $voltage
  analyze_power_grid -net $net -error_file $::env(REPORTS_DIR)/$net.rpt
}
report_metrics 6 "finish"
