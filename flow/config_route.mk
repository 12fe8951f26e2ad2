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
# Hold is repaired 10 ps past zero: the aim of 8 ps at FF, 0.5 ps by which the final
# report can stand above sign-off, and the 1 ps that hold at FF lost from the global
# routes to the final extraction in release 1.3. The ECO stage then tops up what the
# final extraction shows under its own margin.
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 0
# Repair setup after the clock tree and on the global routes with 2 ps to spare. The
# repair keeps about 8 ps in hand beyond its margin: with 10 ps it ended at +18.2 ps
# after the tree and +18.5 ps at global route, and the final layout read +19.7 ps.
# With 2 ps the final layout reads about +10 ps, the aim at sign-off, since the fitted
# global-route estimate reads sign-off's worst endpoints 2.2 ps low on average. Slack
# beyond the margin goes back to area and power. The clock-tree and global-route hooks
# set SETUP_SLACK_MARGIN from it, since the floorplan's own repair reads that variable
# too and would then size the core on upsized cells.
export ROUTE_SETUP_MARGIN     = 2
# Repair by sizing and buffering, with the thresholds that synthesis chose
# Repair otherwise trades setup for SLVT wherever that costs no area. At 714 ps it
# swapped 25,000 cells after the tree and on the global routes, raising SLVT from 13%
# to 20% of the cells, and SLVT cells carry 8% more input capacitance than RVT ones.
export SKIP_VT_SWAP           = 1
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
