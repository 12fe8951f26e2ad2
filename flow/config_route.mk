# Vologda-CFO clock tree and routing settings

# Clock tree
# Each fast tree starts at its controller's clock mux, whose output net cts_prepare.tcl
# names after the unit. Clock cells are SLVT.
export PRE_CTS_TCL  = $(FLOW_SCRIPTS)/cts_prepare.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL \
                      BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
# The tool's own options (skew bound, no inverters) come from the tools' make include.
export CTS_ARGS     = -buf_list {$(CTS_BUF_LIST)} -root_buf BUFx16f_ASAP7_75t_SL $(CTS_EXTRA_ARGS)
# Port budgets count from the tree, so timing is repaired only after the SDC is read again.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/cts.tcl
# Clock the macros this much before the mean of their branch's registers at SS (ps).
export MACRO_CLOCK_OFFSET     = 30
# Sign-off read input hold at FF about 7 ps worse than the routed flow, and with the
# kit's hold cells the repair lands close to its margin (+5.7 ps at FF in shift at 12).
export HOLD_SLACK_MARGIN      = 16
export SETUP_SLACK_MARGIN     = 0
# Repair setup after the clock tree with 20 ps to spare, because a rerun of repair and
# routing moves single paths by up to 30 ps at SS and the flow's last report reads 5 to
# 10 ps short of sign-off. The clock-tree and global-route hooks set SETUP_SLACK_MARGIN
# from it, since the floorplan's own repair reads that variable too and would then size
# the core on upsized cells.
export ROUTE_SETUP_MARGIN     = 20
# Repair slew 10% inside the limit. The scan_en tree's inverters read up to 5% over
# the 320 ps limit at SS with sign-off's parasitics when repaired to the limit itself.
export SLEW_MARGIN            = 10

# Global routing
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_SCRIPTS)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route_report.tcl

# Detailed routing
# The rows are filled before the router runs, and the stock fill step after it has nothing to add.
# Each threshold's implant needs fillers of its own.
export ROW_FILL_CELLS       = $(foreach vt,R L SL,DECAPx10_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) \
                                DECAPx4_ASAP7_75t_$(vt) DECAPx2_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) \
                                FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
export FILL_CELLS           =
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/fill.tcl

# Final report and GDS
export PRE_FINAL_REPORT_TCL  = $(FLOW_SCRIPTS)/final.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_report.tcl
