# Layout flow from synthesis to GDS

FLOW_BUILD   ?= build/flow
FLOW_SDC     ?= constraints/vologda_cfo.sdc
FFT_POINTS   ?=
FLOW_THREADS ?= 8
FLOW_RTL     ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_PYTHON  ?= python3

flow_dir      := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
flow_build    := $(abspath $(FLOW_BUILD))
flow_work     := $(flow_build)/orfs
flow_results  := $(flow_work)/results/asap7/vologda_cfo/base
flow_netlist  := $(flow_build)/synth/vologda_cfo.v
flow_sdc_all   = $(FLOW_SDC) $(filter-out $(FLOW_SDC),$(wildcard $(dir $(FLOW_SDC))*.sdc))
flow_scripts   = $(addprefix $(flow_dir)/,config.mk config_route.mk parasitics.tcl clock_domains.tcl)
flow_floorplan = $(addprefix $(flow_dir)/,dont_use.tcl floorplan.tcl scan_swap.tcl pins.tcl pdn.tcl)
flow_place     = $(addprefix $(flow_dir)/,global_place_post.tcl scan_stitch.tcl spares.tcl ties.tcl stage_report.tcl report.tcl)
flow_place    += $(flow_dir)/place_repair.tcl
flow_cts       = $(addprefix $(flow_dir)/,config_route.mk clock_tree.tcl cts_prepare.tcl cts.tcl scan_leaves.tcl shift_hold.tcl report.tcl)
flow_grt       = $(addprefix $(flow_dir)/,global_route.tcl layer_rc.tcl route_layers.tcl global_route_report.tcl shift_hold.tcl report.tcl)
flow_route     = $(addprefix $(flow_dir)/,fill.tcl stage_report.tcl)
flow_final     = $(addprefix $(flow_dir)/,final.tcl final_report.tcl extract.tcl report.tcl)

# Bar the platform's cells, the clock gates and DFFHQx4, which has no scan twin
# The x3 and x4 scan flops are barred too: under the workload they take 1.5 to 3 uW
# against 1.1 uW for x1, more than a buffer on their loads. The platform sets its
# own list, so the flow's list goes on make's command line.
flow_dont_use := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* SDFHx3_ASAP7* SDFHx4_ASAP7*

# Run the stock flow on the layout tool
# Its own synthesis never runs: the netlist and SDC stand in its results folder, and -o
# keeps make from rebuilding them.
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(flow_dir)/config.mk) WORK_HOME=$(flow_work) \
  OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(FLOW_THREADS) \
  SYNTH_NETLIST_FILES=$(flow_netlist) SDC_FILE=$(abspath $(FLOW_SDC)) \
  FLOW_CONSTRAINTS=$(abspath $(FLOW_SDC)) FLOW_OUT=$(flow_build) \
  CTS_EXTRA_ARGS='$(LAYOUT_CTS_ARGS)' LAYOUT_SETTINGS=$(LAYOUT_SETTINGS) \
  DONT_USE_CELLS='$(flow_dont_use)' \
  -o $(flow_results)/1_2_yosys.v -o $(flow_results)/1_2_yosys.sdc

# Redo a stage only when the content of its inputs changes
# A stamp holds a hash of the input files and settings and is rewritten only when that changes.
define flow_stamp
	@mkdir -p $(@D)
	@{ printf '%s\n' $(2); sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: $(@F) inputs changed"; fi
endef

.PHONY: synth floorplan place cts grt route final check-floorplan check-floorplan-bad flow-force
synth: $(FLOW_BUILD)/1_synth.odb
floorplan: $(FLOW_BUILD)/2_floorplan.odb
place: $(FLOW_BUILD)/3_place.odb $(FLOW_BUILD)/3_place.png
cts: $(FLOW_BUILD)/4_cts.odb
grt: $(FLOW_BUILD)/5_1_grt.odb
route: $(FLOW_BUILD)/5_route.odb
final: $(FLOW_BUILD)/6_final.gds $(FLOW_BUILD)/6_final.png

$(FLOW_BUILD)/stamps/synth: flow-force
	$(call flow_stamp,$(FLOW_RTL) $(SYNTH_SCRIPT) $(flow_sdc_all),'points $(FFT_POINTS)' '$(SYNTHESIZE)' '$(SYNTH_VERSION)')

$(FLOW_BUILD)/stamps/floorplan: $(flow_netlist) flow-force
	$(call flow_stamp,$(flow_netlist) $(flow_sdc_all) $(flow_scripts) $(flow_floorplan),'$(flow_dont_use)' 'threads $(FLOW_THREADS)' '$(LAYOUT_VERSION)')

$(FLOW_BUILD)/stamps/place: $(FLOW_BUILD)/stamps/floorplan flow-force
	$(call flow_stamp,$(FLOW_BUILD)/stamps/floorplan $(flow_place),'$(LAYOUT_VERSION)')

$(FLOW_BUILD)/stamps/cts: $(FLOW_BUILD)/stamps/place flow-force
	$(call flow_stamp,$(FLOW_BUILD)/stamps/place $(flow_cts) $(LAYOUT_SETTINGS),'$(LAYOUT_CTS_ARGS)' '$(LAYOUT_VERSION)')

$(FLOW_BUILD)/stamps/grt: $(FLOW_BUILD)/stamps/cts flow-force
	$(call flow_stamp,$(FLOW_BUILD)/stamps/cts $(flow_grt),'$(LAYOUT_VERSION)')

$(FLOW_BUILD)/stamps/route: $(FLOW_BUILD)/stamps/grt flow-force
	$(call flow_stamp,$(FLOW_BUILD)/stamps/grt $(flow_route),'$(LAYOUT_VERSION)')

$(FLOW_BUILD)/stamps/final: $(FLOW_BUILD)/stamps/route flow-force
	$(call flow_stamp,$(FLOW_BUILD)/stamps/route $(flow_final),'$(LAYOUT_VERSION)')

# Synthesize
$(flow_netlist): $(FLOW_BUILD)/stamps/synth
	@echo "flow: synthesis of vologda_cfo$(if $(FFT_POINTS), at FFT_POINTS=$(FFT_POINTS))"
	rm -rf $(flow_build)/synth
	mkdir -p $(flow_build)/synth
	$(SYNTHESIZE) sdc=$(abspath $(FLOW_SDC)) points=$(FFT_POINTS) \
	  netlist=$@.partial stages=$(flow_build)/synth/stages reports=$(flow_build)/synth/reports \
	  $(FLOW_RTL) 2> $(flow_build)/synth/synth.log || { tail -20 $(flow_build)/synth/synth.log; exit 1; }
	mv $@.partial $@

# Load the netlist into a database
$(FLOW_BUILD)/1_synth.odb: $(flow_netlist)
	mkdir -p $(flow_results)
	cp $(flow_netlist) $(flow_results)/1_2_yosys.v
	echo 'source $(abspath $(FLOW_SDC))' > $(flow_results)/1_2_yosys.sdc
	rm -f $(flow_results)/1_synth.odb $(flow_results)/1_synth.sdc
	$(FLOW_MAKE) synth
	cp $(flow_results)/1_synth.odb $@

# Floorplan, scan replacement, pins, taps and power grid
$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/stamps/floorplan | $(FLOW_BUILD)/1_synth.odb
	@echo "flow: floorplan"
	$(FLOW_MAKE) clean_floorplan clean_place
	$(FLOW_MAKE) floorplan
	cp $(flow_results)/2_floorplan.odb $@

# Global placement with scan stitching, repair and detailed placement
$(FLOW_BUILD)/3_place.odb: $(FLOW_BUILD)/stamps/place $(FLOW_BUILD)/2_floorplan.odb
	@echo "flow: placement"
	$(FLOW_MAKE) clean_place
	$(FLOW_MAKE) place
	$(FLOW_MAKE) RUN_SCRIPT=$(abspath $(flow_dir)/stage_report.tcl) RUN_LOG_NAME_STEM=3_3_report \
	  STAGE_DB=3_3_place_gp.odb STAGE_SDC=2_floorplan.sdc STAGE_TIMING=1 STAGE_OUT=$(flow_build)/3_3_place_gp run
	$(FLOW_MAKE) RUN_SCRIPT=$(abspath $(flow_dir)/stage_report.tcl) RUN_LOG_NAME_STEM=3_5_report \
	  STAGE_DB=3_place.odb STAGE_SDC=2_floorplan.sdc STAGE_TIMING=1 STAGE_OUT=$(flow_build)/3_place run
	cp $(flow_results)/3_3_place_gp.odb $(FLOW_BUILD)/3_3_place_gp.odb
	cp $(flow_results)/3_place.odb $@

$(FLOW_BUILD)/3_3_place_gp.def $(FLOW_BUILD)/3_place.def: $(FLOW_BUILD)/3_place.odb ;

# Clock trees, macro clocks and timing repair on the built trees
# The stage's own hooks write its reports and DEF.
$(FLOW_BUILD)/4_cts.odb: $(FLOW_BUILD)/stamps/cts $(FLOW_BUILD)/3_place.odb
	@echo "flow: clock tree"
	$(FLOW_MAKE) clean_cts
	$(FLOW_MAKE) cts
	cp $(flow_results)/4_cts.odb $@

# Global routing with repair on its parasitics
$(FLOW_BUILD)/5_1_grt.odb: $(FLOW_BUILD)/stamps/grt $(FLOW_BUILD)/4_cts.odb
	@echo "flow: global route"
	$(FLOW_MAKE) clean_route
	$(FLOW_MAKE) grt
	cp $(flow_results)/5_1_grt.odb $@

# Row fill and detailed routing
$(FLOW_BUILD)/5_route.odb: $(FLOW_BUILD)/stamps/route $(FLOW_BUILD)/5_1_grt.odb
	@echo "flow: detailed route"
	rm -f $(flow_results)/5_2_route.odb $(flow_results)/5_3_fillcell.odb $(flow_results)/5_route.*
	$(FLOW_MAKE) route
	$(FLOW_MAKE) RUN_SCRIPT=$(abspath $(flow_dir)/stage_report.tcl) RUN_LOG_NAME_STEM=5_4_report \
	  STAGE_DB=5_route.odb STAGE_SDC=5_route.sdc STAGE_TIMING=0 STAGE_OUT=$(flow_build)/5_route run
	cp $(flow_results)/5_route.odb $@

# Final database, routed timing, netlist and GDS
$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/stamps/final $(FLOW_BUILD)/5_route.odb
	@echo "flow: final"
	$(FLOW_MAKE) clean_finish
	$(FLOW_MAKE) final
	cp $(flow_results)/6_final.def $(flow_results)/6_final.v $(flow_results)/6_final.gds $(FLOW_BUILD)/
	cp $(flow_results)/6_final.odb $@

$(FLOW_BUILD)/6_final.def $(FLOW_BUILD)/6_final.v $(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.odb ;

# Draw the placed layout
# The layout tool draws no pictures, so OpenROAD reads the DEF.
flow_lefs = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  fakeregfile_128x64.lef fakeregfile_64x64.lef)
$(FLOW_BUILD)/3_place.png: $(FLOW_BUILD)/3_place.odb $(flow_dir)/picture.tcl
	PICTURE_LEFS='$(flow_lefs)' PICTURE_DEF=$(FLOW_BUILD)/3_place.def PICTURE_PNG=$@ \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit $(flow_dir)/picture.tcl > $(FLOW_BUILD)/picture.log 2>&1

# Draw the routed layout
$(FLOW_BUILD)/6_final.png: $(FLOW_BUILD)/6_final.odb $(flow_dir)/picture.tcl
	PICTURE_LEFS='$(flow_lefs)' PICTURE_DEF=$(FLOW_BUILD)/6_final.def PICTURE_PNG=$@ \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit $(flow_dir)/picture.tcl > $(FLOW_BUILD)/picture_final.log 2>&1

# Hold the placed design to the floorplan and scan targets
# Utilization is judged at global placement, keep-outs also on the legalized cells.
flow_check = $(FLOW_PYTHON) scripts/check_floorplan.py --config $(flow_dir)/config.mk \
  --pdn $(flow_dir)/pdn.tcl --platform $(FLOW_HOME)/platforms/asap7
check-floorplan: $(FLOW_BUILD)/3_place.odb
	$(flow_check) --def $(FLOW_BUILD)/3_3_place_gp.def
	$(flow_check) --def $(FLOW_BUILD)/3_place.def --legal

# See the check fail on a layout with one delay-line macro turned to face away from its channel,
# and on one with a spare input cut from its tie
check-floorplan-bad: $(FLOW_BUILD)/3_3_place_gp.def
	mkdir -p $(FLOW_BUILD)/bad
	sed '0,/\(fakeregfile_128x64 + FIXED ( [0-9]* [0-9]* )\) N ;/s//\1 FN ;/' $< > $(FLOW_BUILD)/bad/flipped.def
	! cmp -s $< $(FLOW_BUILD)/bad/flipped.def
	! $(flow_check) --def $(FLOW_BUILD)/bad/flipped.def
	@echo "check-floorplan-bad: a spare input cut from its tie"
	sed 's/ ( spare_001_or2a A )//' $< > $(FLOW_BUILD)/bad/spare_cut.def
	! cmp -s $< $(FLOW_BUILD)/bad/spare_cut.def
	! $(flow_check) --def $(FLOW_BUILD)/bad/spare_cut.def

# Hold the spares of the routed base to the same rules, with each module's cells alike
.PHONY: check-spares-routed check-spares-routed-bad
check-spares-routed:
	$(flow_check) --def $(ROUTED_FLOW)/6_final.def --spares-only

# See it fail on a routed layout in which one module's AND4 was resized
check-spares-routed-bad:
	mkdir -p $(FLOW_BUILD)/bad
	sed '0,/ \(spare_[0-9]*_and4\) AND4x1_ASAP7_75t_R / s// \1 AND4x2_ASAP7_75t_R /' $(ROUTED_FLOW)/6_final.def > $(FLOW_BUILD)/bad/spare_resized.def
	! cmp -s $(ROUTED_FLOW)/6_final.def $(FLOW_BUILD)/bad/spare_resized.def
	! $(flow_check) --def $(FLOW_BUILD)/bad/spare_resized.def --spares-only

flow-force:
