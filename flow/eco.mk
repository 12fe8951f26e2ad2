# ECO on the routed database of the flow

ECO_BUILD   ?= build/eco

# The routed design that sign-off and the own checks take
ROUTED_FLOW  = $(ECO_BUILD)/flow
ECO_THREADS ?= 8

eco_build   := $(abspath $(ECO_BUILD))
eco_src     := $(eco_build)/src
eco_work    := $(eco_build)/flow/orfs
eco_results := $(eco_work)/results/asap7/vologda_cfo/base
eco_reports := $(eco_work)/reports/asap7/vologda_cfo/base
eco_logs    := $(eco_work)/logs/asap7/vologda_cfo/base
eco_netlist := $(eco_build)/synth/vologda_cfo.v
# Patches of a functional edit; the metal-only ECO level keeps its own in eco/meco
ECO_PATCH_DIR ?= eco
eco_patches  = $(wildcard $(ECO_PATCH_DIR)/*.patch)
eco_rtl      = $(subst rtl/,$(eco_src)/rtl/,$(FLOW_RTL))
eco_liberty  = $(foreach lib,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/*_SS_*.lib*),$(if $(findstring SRAM,$(lib))$(findstring FAKE,$(lib)),,$(lib))) $(MACRO_LIBS)

# Timing margins of the repair (ps)
# Repair aims 10 ps past zero in setup, because the nets that the stage changes are
# timed on their global routes until the final step extracts them. Hold aims at 8.5 ps,
# the aim of 8 ps at FF and the 0.5 ps by which the final extraction's timing can stand
# above sign-off's.
ECO_SETUP_MARGIN ?= 10
ECO_HOLD_MARGIN  ?= 8.5

# Parasitics of the start layout
# ECO_SPEF names a folder with SS.spef and FF.spef (sign-off's parasitics folder,
# build/signoff/NAME/parasitics), one SPEF for both corners, two SPEFs (SS, then FF),
# or "flow" for the flow's own final extraction. Left empty, the stage times on the
# global routes.
ECO_SPEF ?= flow
eco_spef = $(strip $(if $(filter flow,$(ECO_SPEF)),$(flow_results)/6_final.spef,$(if \
  $(wildcard $(ECO_SPEF)/SS.spef),$(ECO_SPEF)/SS.spef $(ECO_SPEF)/FF.spef,$(ECO_SPEF))))

# Functional edit, applied only where one is given
# With patches in eco/ the edit script comes from the patched RTL's synthesis.
ECO_EDITS ?= $(if $(eco_patches),$(ECO_BUILD)/eco_edit.tcl)

# Input ports that get a hold cell in front of their register
ECO_HOLD_PORTS ?=

# New registers that one clock leaf may take
ECO_LEAF_SINKS ?= 4

# Hold kept on the new scan links at FF by the placement estimate (ps)
ECO_LINK_HOLD ?= 20

.PHONY: eco-src eco-synth eco-cones eco-place eco-route eco-final eco eco-leaf-rule eco-leaf-rule-bad

eco-src: $(ECO_BUILD)/src.stamp
eco-synth: $(eco_netlist)
eco-cones: $(ECO_BUILD)/eco_edit.tcl
eco-place: $(ECO_BUILD)/flow/5_eco_grt.odb
eco-route: $(ECO_BUILD)/flow/5_route.odb
eco-final: $(ECO_BUILD)/flow/6_final.gds
eco: eco-final

# Patch a copy of the sources
# The copy holds the RTL, model, bench and tests, and a design description that names its RTL.
$(ECO_BUILD)/stamps/src: flow-force
	$(call flow_stamp,$(FLOW_RTL) $(eco_patches) design.json $(wildcard model/*.py) tb/vologda_cfo_tb.sv $(wildcard tests/model/*.py),'eco src')

$(ECO_BUILD)/src.stamp: $(ECO_BUILD)/stamps/src
	@test -n "$(eco_patches)" || { echo "eco: no patch in $(ECO_PATCH_DIR)/"; exit 1; }
	@echo "eco: patching a copy of the sources"
	rm -rf $(eco_src)
	mkdir -p $(eco_src)/tests
	cp -r rtl model tb macros design.json $(eco_src)/
	cp -r tests/model tests/cases $(eco_src)/tests/
	for patch in $(eco_patches); do patch -p1 -s -d $(eco_src) < $$patch || exit 1; done
	$(FLOW_PYTHON) scripts/eco_design.py design.json $(eco_src) $(ECO_BUILD)/design.json
	touch $@

# Synthesize the patched RTL with the flow's script and constraints
# Synthesis runs at the stage's thread count, which its stamp takes from the command.
$(ECO_BUILD)/stamps/synth $(eco_netlist): SYNTH_THREADS = $(ECO_THREADS)
$(ECO_BUILD)/stamps/synth: $(ECO_BUILD)/src.stamp flow-force
	$(call flow_stamp,$(eco_rtl) $(SYNTH_SCRIPT) $(flow_sdc_all),'$(SYNTHESIZE)' '$(SYNTH_VERSION)')

$(eco_netlist): $(ECO_BUILD)/stamps/synth
	@echo "eco: synthesis of the patched RTL"
	rm -rf $(eco_build)/synth
	mkdir -p $(eco_build)/synth
	$(SYNTHESIZE) sdc=$(abspath $(FLOW_SDC)) points= \
	  netlist=$@.partial stages=$(eco_build)/synth/stages reports=$(eco_build)/synth/reports \
	  $(eco_rtl) 2> $(eco_build)/synth/synth.log || { tail -20 $(eco_build)/synth/synth.log; exit 1; }
	mv $@.partial $@

# Find the cones that the patch replaces and write the edits
$(ECO_BUILD)/eco_edit.tcl: $(eco_netlist) $(flow_netlist) eco/changed_registers.txt scripts/eco_cones.py | $(MACRO_LIBS)
	$(FLOW_PYTHON) scripts/eco_cones.py --old $(flow_netlist) --new $(eco_netlist) \
	  --liberty $(eco_liberty) --changed eco/changed_registers.txt \
	  --out $(ECO_BUILD)/cones.json --tcl $@.partial > $(ECO_BUILD)/cones.log 2>&1 || { tail -5 $(ECO_BUILD)/cones.log; exit 1; }
	grep -v '^eco_cones: \(new\|changed\) ' $(ECO_BUILD)/cones.log
	mv $@.partial $@

# Run a script of the ECO in the stock flow's setting, on the layout tool
eco_stock = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(flow_dir)/config.mk) \
  OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(ECO_THREADS) \
  SYNTH_NETLIST_FILES=$(if $(ECO_EDITS),$(eco_netlist),$(flow_netlist)) SDC_FILE=$(abspath $(FLOW_SDC)) \
  FLOW_CONSTRAINTS=$(abspath $(FLOW_SDC)) \
  CTS_EXTRA_ARGS='$(LAYOUT_CTS_ARGS)' LAYOUT_SETTINGS=$(LAYOUT_SETTINGS) \
  DONT_USE_CELLS='$(flow_dont_use)'
ECO_MAKE = $(eco_stock) WORK_HOME=$(eco_work) FLOW_OUT=$(eco_build)/flow \
  -o $(eco_results)/1_2_yosys.v -o $(eco_results)/1_2_yosys.sdc

# Redo the stage when its start, script, edit, parasitics or settings change
# The start is read as it stands: the stage never runs the flow, which other work may
# be rebuilding, so make final must have written it.
$(ECO_BUILD)/stamps/eco: flow-force
	@test -f $(FLOW_BUILD)/6_final.odb || { echo "eco: no start database $(FLOW_BUILD)/6_final.odb"; exit 1; }
	$(call flow_stamp,$(FLOW_BUILD)/6_final.odb $(flow_dir)/eco.tcl $(flow_dir)/layer_rc.tcl $(flow_dir)/route_layers.tcl $(ECO_EDITS) $(wildcard $(eco_spef)),'spef $(eco_spef)' \
	  'setup $(ECO_SETUP_MARGIN)' 'hold $(ECO_HOLD_MARGIN)' 'ports $(ECO_HOLD_PORTS)' 'leaf $(ECO_LEAF_SINKS)' \
	  'link $(ECO_LINK_HOLD)' 'threads $(ECO_THREADS)' '$(LAYOUT_VERSION)')

# Edit, repair and route the routed database of the flow
$(ECO_BUILD)/flow/5_eco_grt.odb: $(ECO_BUILD)/stamps/eco $(ECO_EDITS)
	@echo "eco: $(if $(ECO_EDITS),edit $(ECO_EDITS) and )timing repair on $(FLOW_BUILD)/6_final.odb$(if $(eco_spef), with $(eco_spef))"
	@for spef in $(eco_spef); do test -f $$spef || { echo "eco: no SPEF $$spef"; exit 1; }; done
	rm -rf $(eco_work) $(@D)/5_* $(@D)/6_*
	mkdir -p $(eco_results) $(eco_logs) $(eco_reports) $(@D)
	cp $(FLOW_BUILD)/6_final.odb $(eco_results)/5_eco_start.odb
	cp $(flow_results)/6_final.sdc $(eco_results)/5_eco_start.sdc
	$(ECO_MAKE) RUN_SCRIPT=$(abspath $(flow_dir)/eco.tcl) RUN_LOG_NAME_STEM=5_eco_grt \
	  ECO_START_DB=5_eco_start.odb ECO_START_SDC=5_eco_start.sdc ECO_EDITS=$(if $(ECO_EDITS),$(abspath $(ECO_EDITS))) \
	  ECO_SPEF_FILES='$(abspath $(eco_spef))' ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  ECO_HOLD_PORTS='$(ECO_HOLD_PORTS)' ECO_LINK_HOLD=$(ECO_LINK_HOLD) ECO_LEAF_SINKS=$(ECO_LEAF_SINKS) \
	  ECO_OUT_DB=$(eco_results)/5_eco_grt.odb ECO_ROUTE_DB=$(eco_results)/5_route.odb \
	  run > $(eco_build)/flow/5_eco.log 2>&1 || { grep -i 'error' $(eco_build)/flow/5_eco.log | tail -5; \
	  echo "eco: the stage failed, see $(eco_build)/flow/5_eco.log"; exit 1; }
	grep '^eco: ' $(eco_build)/flow/5_eco.log
	cp $(eco_reports)/eco_changes.txt $(ECO_BUILD)/flow/eco_changes.txt
	cp $(eco_results)/5_eco_grt.odb $@
	cp $(eco_results)/5_route.odb $(ECO_BUILD)/flow/5_route.odb
	cp $(eco_results)/5_eco_start.sdc $(eco_results)/5_route.sdc

$(ECO_BUILD)/flow/5_route.odb: $(ECO_BUILD)/flow/5_eco_grt.odb ;

# Final database, routed timing, netlist and GDS, by the stock final step
$(ECO_BUILD)/flow/6_final.gds: $(ECO_BUILD)/flow/5_route.odb $(flow_final)
	@echo "eco: final"
	rm -f $(eco_results)/6_*
	$(ECO_MAKE) do-finish > $(eco_build)/flow/6_final.log 2>&1 || { tail -5 $(eco_build)/flow/6_final.log; exit 1; }
	$(ECO_MAKE) do-gds >> $(eco_build)/flow/6_final.log 2>&1 || { tail -5 $(eco_build)/flow/6_final.log; exit 1; }
	cp $(eco_results)/6_final.def $(eco_results)/6_final.v $(eco_results)/6_final.odb $(ECO_BUILD)/flow/
	cp $(eco_results)/6_final.gds $@
	head -3 $(ECO_BUILD)/flow/6_final.timing.rpt

$(ECO_BUILD)/flow/6_final.def $(ECO_BUILD)/flow/6_final.v: $(ECO_BUILD)/flow/6_final.gds ;

# Check the rule that keeps new registers off the clock leaves of port registers
# The named registers load from cfg_wdata through the register file's write mux, and
# each must count as a port register on a leaf to keep. ECO_LEAF_DB defaults to the
# flow's routed database; release 1.2's ECO database shows where the old rule failed.
ECO_LEAF_DB        ?= $(FLOW_BUILD)/6_final.odb
ECO_LEAF_REGISTERS ?= u_regfile.ctrl_derotate_enable* u_regfile.peak_share*
eco_leaf_work       = $(eco_build)/leaf_rule/$(1)
eco_leaf_results    = $(call eco_leaf_work,$(1))/results/asap7/vologda_cfo/base
eco_leaf_setup = mkdir -p $(call eco_leaf_results,$(1)) && \
  ln -sf $(abspath $(ECO_LEAF_DB)) $(call eco_leaf_results,$(1))/leaf.odb && \
  echo 'source $(abspath $(FLOW_SDC))' > $(call eco_leaf_results,$(1))/leaf.sdc
eco_leaf_run = $(eco_stock) WORK_HOME=$(call eco_leaf_work,$(1)) RUN_SCRIPT=$(abspath $(flow_dir)/eco.tcl) \
  RUN_LOG_NAME_STEM=leaf_rule ECO_START_DB=leaf.odb ECO_START_SDC=leaf.sdc ECO_LEAF_CHECK='$(ECO_LEAF_REGISTERS)' $(2) \
  run > $(eco_build)/leaf_rule/$(1).log 2>&1

eco-leaf-rule:
	@test -f $(ECO_LEAF_DB) || { echo "eco: no database $(ECO_LEAF_DB)"; exit 1; }
	$(call eco_leaf_setup,good)
	$(call eco_leaf_run,good) || { grep -i 'error\|^eco: ' $(eco_build)/leaf_rule/good.log | tail -20; exit 1; }
	grep '^eco: ' $(eco_build)/leaf_rule/good.log

# See the check fail with release 1.2's rule, and on a database whose register is cut from its cone
eco-leaf-rule-bad:
	@test -f $(ECO_LEAF_DB) || { echo "eco: no database $(ECO_LEAF_DB)"; exit 1; }
	$(call eco_leaf_setup,direct)
	! $(call eco_leaf_run,direct,ECO_LEAF_RULE=direct)
	grep '^eco: \|rror' $(eco_build)/leaf_rule/direct.log | tail -10
	grep -q 'not kept by port_register_direct' $(eco_build)/leaf_rule/direct.log
	$(call eco_leaf_setup,cut)
	! $(call eco_leaf_run,cut,ECO_LEAF_CUT='u_regfile.ctrl_derotate_enable*')
	grep '^eco: \|rror' $(eco_build)/leaf_rule/cut.log | tail -10
	grep -q 'not kept by port_register$$' $(eco_build)/leaf_rule/cut.log
	@echo "eco-leaf-rule-bad: the check failed on both bad inputs, as it must"
