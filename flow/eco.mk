# Functional ECO of release 1.2 on release 1.1's routed database

ECO_BUILD   ?= build/eco
ECO_THREADS ?= 8

eco_build   := $(abspath $(ECO_BUILD))
eco_src     := $(eco_build)/src
eco_work    := $(eco_build)/flow/orfs
eco_results := $(eco_work)/results/asap7/vologda_cfo/base
eco_reports := $(eco_work)/reports/asap7/vologda_cfo/base
eco_logs    := $(eco_work)/logs/asap7/vologda_cfo/base
eco_netlist := $(eco_build)/synth/vologda_cfo.v
eco_patches  = eco/rtl.patch eco/model.patch eco/bench.patch
eco_rtl      = $(subst rtl/,$(eco_src)/rtl/,$(FLOW_RTL))
eco_liberty  = $(foreach lib,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/*_SS_*.lib*),$(if $(findstring SRAM,$(lib))$(findstring FAKE,$(lib)),,$(lib))) $(MACRO_LIBS)

.PHONY: eco-src eco-synth eco-cones eco-place eco-route eco-final eco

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
	@echo "eco: patching a copy of the sources"
	rm -rf $(eco_src)
	mkdir -p $(eco_src)/tests
	cp -r rtl model tb macros design.json $(eco_src)/
	cp -r tests/model tests/cases $(eco_src)/tests/
	for patch in $(eco_patches); do patch -p1 -s -d $(eco_src) < $$patch || exit 1; done
	$(FLOW_PYTHON) scripts/eco_design.py design.json $(eco_src) $(ECO_BUILD)/design.json
	cd $(eco_src) && $(FLOW_PYTHON) tests/peak_share/gen.py --out $(eco_src)/tests/peak_share/cases
	touch $@

# Synthesize the patched RTL with the release's script and constraints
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

# Release 1.1's hold margin that the stage closes
# The five west inputs with the least hold at FF in shift in 1.1's sign-off (+7.6 to
# +9.6 ps) get a hold cell each.
ECO_HOLD_PORTS  = adc_data[96] adc_data[99] adc_data[133] adc_data[18] adc_data[26]

# New registers that one clock leaf may take
ECO_LEAF_SINKS = 4

# Hold kept on the new scan links at FF by the placement estimate (ps)
ECO_LINK_HOLD = 20

# Run a script of the ECO in the stock flow's setting, on the layout tool
ECO_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(flow_dir)/config.mk) WORK_HOME=$(eco_work) \
  OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(ECO_THREADS) \
  SYNTH_NETLIST_FILES=$(eco_netlist) SDC_FILE=$(abspath $(FLOW_SDC)) \
  FLOW_CONSTRAINTS=$(abspath $(FLOW_SDC)) FLOW_OUT=$(eco_build)/flow \
  CTS_EXTRA_ARGS='$(LAYOUT_CTS_ARGS)' LAYOUT_SETTINGS=$(LAYOUT_SETTINGS) \
  DONT_USE_CELLS='$(flow_dont_use)' \
  -o $(eco_results)/1_2_yosys.v -o $(eco_results)/1_2_yosys.sdc

# Place the patch on the routed database and route it globally
$(ECO_BUILD)/flow/5_eco_grt.odb: $(ECO_BUILD)/eco_edit.tcl $(FLOW_BUILD)/6_final.odb $(flow_dir)/eco.tcl
	@echo "eco: placement and global route of the patch"
	mkdir -p $(eco_results) $(eco_logs) $(eco_reports) $(@D)
	cp $(FLOW_BUILD)/6_final.odb $(eco_results)/5_eco_start.odb
	cp $(flow_results)/6_final.sdc $(eco_results)/5_eco_start.sdc
	$(ECO_MAKE) RUN_SCRIPT=$(abspath $(flow_dir)/eco.tcl) RUN_LOG_NAME_STEM=5_eco_grt \
	  ECO_START_DB=5_eco_start.odb ECO_START_SDC=5_eco_start.sdc ECO_EDITS=$(abspath $<) \
	  ECO_HOLD_PORTS='$(ECO_HOLD_PORTS)' ECO_LINK_HOLD=$(ECO_LINK_HOLD) ECO_LEAF_SINKS=$(ECO_LEAF_SINKS) \
	  ECO_OUT_DB=$(eco_results)/5_eco_grt.odb ECO_ROUTE_DB=$(eco_results)/5_route.odb \
	  run > $(eco_build)/flow/5_eco.log 2>&1 || { grep -i 'error' $(eco_build)/flow/5_eco.log | tail -5; exit 1; }
	grep '^eco: [0-9]\|^eco: new\|slack' $(eco_build)/flow/5_eco.log | tail -12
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

$(ECO_BUILD)/flow/6_final.def $(ECO_BUILD)/flow/6_final.v: $(ECO_BUILD)/flow/6_final.gds ;
