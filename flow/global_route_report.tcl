# Global route report

source $::env(FLOW_SCRIPTS)/report.tcl

# Repair hold in shift mode again on the global routes
global_route -start_incremental
set shift_parasitics -global_routing
source $::env(FLOW_SCRIPTS)/shift_hold.tcl
detailed_placement
global_route -end_incremental

# Route every net again with the repair cells in place
# The incremental routes after repair run no passes against congestion, and they left
# 2 to 9 gcell edges one track over on M6 at the delay-line macros' pin edges. The
# detailed router starts from these routes, and global_route stops with an error on
# overflow that it cannot clear.
global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt -verbose
estimate_parasitics -global_routing

report_stage $::env(FLOW_OUT)/5_1_grt
