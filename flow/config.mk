# Vologda-CFO layout settings

# Design
export DESIGN_NAME     = vologda_cfo
export DESIGN_NICKNAME = vologda_cfo
export PLATFORM        = asap7
export FLOW_SCRIPTS   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# Netlist and constraints come from flow.mk, which synthesizes outside the stock flow.
export SYNTH_NETLIST_FILES ?= $(abspath $(FLOW_SCRIPTS)/../build/flow/synth/vologda_cfo.v)
export SDC_FILE            ?= $(abspath $(FLOW_SCRIPTS)/../constraints/vologda_cfo.sdc)
export FLOW_SDC_FILE       ?= $(SDC_FILE)

# Libraries
# The first threshold gives the flops, taps and clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC
export CORNERS      = slow fast
export MACRO_NAMES  = fakeregfile_128x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Clock wires are estimated on M5, where the trunk and branches run, not at the platform's mean.
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/parasitics.tcl

# Floorplan
# The stock step sizes the core from the synthesized area. floorplan.tcl then
# swaps in the scan flops and sizes it again from that area with taps and macros.
export CORE_UTILIZATION  = 54
export CORE_ASPECT_RATIO = 0.5
export CORE_MARGIN       = 2.16
export FLOOR_UTILIZATION = 0.54
# Utilization at global placement that the floorplan check holds
# Release 1.3 keeps the outline that release 1.0's netlist filled at 54%, and the
# netlist synthesized for 714 ps fills 56.5% of it.
export FLOOR_PLACED_UTILIZATION = 0.565
# Release 1.0's core and delay-line column, which the chip's floorplan holds
export FLOOR_CORE_SIZE   = 211.788 108.000
export FLOOR_DELAY_X     = 73.710
export PRE_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/dont_use.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export IO_CONSTRAINTS     = $(FLOW_SCRIPTS)/pins.tcl
export PDN_TCL            = $(FLOW_SCRIPTS)/pdn.tcl
export MACRO_ROWS_HALO_X  = 2
export MACRO_ROWS_HALO_Y  = 2
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M7

# Placement
export PLACE_DENSITY          = 0.62
export POST_GLOBAL_PLACE_TCL  = $(FLOW_SCRIPTS)/global_place_post.tcl
# Spare-cell modules, placed after global placement at this pitch (um) over the core,
# and at half of it over the middle half of the register file's and the burst table's
# cells grown by half a pitch, wherever the ground around a point holds at least
# SPARE_MIN_CELLS placed cells. None go within SPARE_PIN_CHANNEL um of a macro's pin side.
export SPARE_PITCH          = 21.6 16.2
export SPARE_CONTROL_UNITS  = u_regfile u_burst_table
export SPARE_MIN_CELLS      = 40
export SPARE_PIN_CHANNEL    = 8
# Width of the bands along the west and east port edges that hold no module (um)
export SPARE_PORT_BAND      = 12
# Distance from a spare module's tie cell to each cell it ties, which the floorplan check holds (um)
export SPARE_TIE_REACH      = 6
# The floorplan's stock step gives every tied pin a tie cell of its own, and the core is
# sized with them. Ties are shared once the cells are placed, so the outline stays.
export PRE_RESIZE_TCL         = $(FLOW_SCRIPTS)/ties.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_SCRIPTS)/place_repair.tcl

# Clock tree, routing and final settings
# They stand apart, so that a change to them leaves the floorplan and placement as they are.
include $(FLOW_SCRIPTS)/config_route.mk

# Run
export NUM_CORES = 8
