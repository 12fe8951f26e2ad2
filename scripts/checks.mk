# Own checks on the netlist and the layout

CHECKS_DIR  := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
CHECKS_ROOT := $(abspath $(CHECKS_DIR)/..)

include $(CHECKS_ROOT)/tools/sim.mk

FLOW_BUILD      ?= build/flow
CHECKS_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
CHECKS_PYTHON   ?= python3
CHECKS_THREADS  ?= 4
CHECKS_OPENROAD ?= openroad

checks_lefs = $(addprefix $(CHECKS_PLATFORM)/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  fakeregfile_128x64.lef fakeregfile_64x64.lef)
checks_macro_models = $(CHECKS_ROOT)/macros/fakeregfile_128x64.sv $(CHECKS_ROOT)/macros/fakeregfile_64x64.sv

.PHONY: cell-models cell-models-bad scan-shift scan-shift-bad measure measure-bad measure-bad-clock measure-bad-spef \
  buffer-classes buffer-classes-bad

# Netlist of the placed layout
# OpenROAD reads the flow's DEF, since it can't read the layout tool's database.
SCAN_DEF     ?= $(FLOW_BUILD)/3_place.def
SCAN_NETLIST ?= build/scan/vologda_cfo.v
build/scan/vologda_cfo.v: $(SCAN_DEF) $(CHECKS_DIR)/write_netlist.tcl
	@echo "scan: writing $< as $@"
	mkdir -p $(@D)
	NETLIST_LEFS='$(checks_lefs)' NETLIST_DEF=$(abspath $<) NETLIST_OUT=$(abspath $@).partial \
	  $(CHECKS_OPENROAD) -exit -no_splash -no_init -threads $(CHECKS_THREADS) $(CHECKS_DIR)/write_netlist.tcl \
	  > $(@D)/write_netlist.log 2>&1 || { tail -20 $(@D)/write_netlist.log; exit 1; }
	mv $@.partial $@

# Cell models for every threshold flavour, held to the netlist
CELLS_DIR ?= build/cells
CELL_FILES = $(addprefix $(CELLS_DIR)/,primitives.v cells_R.v cells_L.v cells_SL.v)
cell_models = $(CHECKS_PYTHON) $(CHECKS_DIR)/cell_models.py --kit $(CHECKS_PLATFORM)/verilog/stdcell \
  $(addprefix --models ,$(checks_macro_models))
cell-models: $(SCAN_NETLIST)
	$(cell_models) --out $(CELLS_DIR) --netlist $(SCAN_NETLIST)

# See the models fail on a netlist cell that the kit never modelled
cell-models-bad: $(SCAN_NETLIST)
	mkdir -p build/cells-bad
	sed '0,/ TIEHIx1_ASAP7_75t_L /s// TIEHIx9_ASAP7_75t_L /' $(SCAN_NETLIST) > build/cells-bad/unmodelled.v
	! cmp -s $(SCAN_NETLIST) build/cells-bad/unmodelled.v
	! $(cell_models) --out build/cells-bad/cells --netlist build/cells-bad/unmodelled.v

# Scan shift through every chain
# The chain lengths come from the flow's stitching lines, written at global placement.
SCAN_STITCH_REPORT ?= $(FLOW_BUILD)/orfs/logs/asap7/vologda_cfo/base/3_3_place_gp.log
SCAN_BUILD         ?= build/scan
SCAN_TIMEOUT       ?= 60
SCAN_RUN = $(CHECKS_PYTHON) $(CHECKS_ROOT)/tests/scan/run.py \
  --netlist $(SCAN_NETLIST) \
  --stitch-report $(SCAN_STITCH_REPORT) \
  --command='$(SIM_COMMAND)' \
  --library='$(SIM_LIBRARY)' \
  --cells='$(CELL_FILES)' \
  --timeout $(SCAN_TIMEOUT)

scan-shift: cell-models
	$(SCAN_RUN) --build $(SCAN_BUILD)/shift

# Pass only when the shift fails on a copy with one link cut, and on one with two chains crossed
scan-shift-bad: cell-models
	$(SCAN_RUN) --build $(SCAN_BUILD)/cut --damage cut
	$(SCAN_RUN) --build $(SCAN_BUILD)/cross --damage cross

# Utilization, SLVT share, instances, insertion delay and skew
# The clock-tree figures need a DEF of the layout after the tree is built. Where MEASURE_SPEF names a sign-off
# run's parasitics folder, the routed layout timed with its SS.spef and FF.spef carries the clock limits instead.
MEASURE_GP_DEF     ?= $(FLOW_BUILD)/3_3_place_gp.def
MEASURE_DEF        ?= $(FLOW_BUILD)/3_place.def
MEASURE_CTS_ODB    ?= $(FLOW_BUILD)/4_cts.odb
MEASURE_BUILD      ?= build/measure
MEASURE_CTS_DEF    ?= $(firstword $(wildcard $(FLOW_BUILD)/4_cts.def) $(MEASURE_BUILD)/4_cts.def)
MEASURE_SPEF       ?=
MEASURE_ROUTED_DEF ?= $(FLOW_BUILD)/6_final.def
MEASURE_MACROS     ?= build/macros
MEASURE_BAD_SPEF   ?= $(or $(MEASURE_SPEF),build/signoff/vologda_cfo_1g4/parasitics)
# Options of measure.py can tighten a limit, for example --skew-max 60.
# The utilization target is the flow's FLOOR_PLACED_UTILIZATION.
MEASURE_LIMITS  ?= --utilization-target 56.5
MEASURE_RUN = $(CHECKS_PYTHON) $(CHECKS_DIR)/measure.py --platform $(CHECKS_PLATFORM) --macros $(MEASURE_MACROS) \
  --openroad $(CHECKS_OPENROAD) --threads $(CHECKS_THREADS) $(MEASURE_LIMITS)
measure_spef = $(if $(MEASURE_SPEF),--routed-def $(MEASURE_ROUTED_DEF) \
  --spef-ss $(MEASURE_SPEF)/SS.spef --spef-ff $(MEASURE_SPEF)/FF.spef)

# Write the clock-tree database out as DEF, where the flow has not
$(MEASURE_BUILD)/4_cts.def: $(MEASURE_CTS_ODB)
	mkdir -p $(@D)
	printf 'read_db %s\nwrite_def %s\n' $(abspath $<) $(abspath $@).partial > $(@D)/write_def.tcl
	$(LAYOUT_EXE) -exit -no_splash -no_init -threads $(CHECKS_THREADS) $(@D)/write_def.tcl \
	  > $(@D)/write_def.log 2>&1 || { tail -20 $(@D)/write_def.log; exit 1; }
	mv $@.partial $@

measure: $(MEASURE_GP_DEF) $(MEASURE_DEF) $(if $(wildcard $(MEASURE_CTS_ODB)),$(MEASURE_CTS_DEF))
	$(if $(wildcard $(MEASURE_CTS_ODB) $(MEASURE_CTS_DEF)),,@echo "measure: no $(MEASURE_CTS_ODB) yet")
	$(MEASURE_RUN) --gp-def $(MEASURE_GP_DEF) --def $(MEASURE_DEF) --cts-def $(MEASURE_CTS_DEF) $(measure_spef) \
	  --out $(MEASURE_BUILD)

# See the measurement fail on a layout whose core lost its upper half of rows,
# on the placed layout with the SLVT limit tightened below its share and the
# instance plan set to the estimate from before synthesis, once
# the tree is built, on that layout with the skew limit tightened to 1 ps,
# and once sign-off has extracted the routed layout, on broken SPEF
measure-bad: $(MEASURE_GP_DEF) $(MEASURE_DEF) $(if $(wildcard $(MEASURE_CTS_ODB)),measure-bad-clock) \
  $(if $(wildcard $(MEASURE_BAD_SPEF)/SS.spef),measure-bad-spef)
	mkdir -p $(MEASURE_BUILD)/bad
	# Drop the rows of the upper half, which halves the core
	awk 'NR == FNR { if ($$1 == "ROW" && $$5 > top) top = $$5; next } !($$1 == "ROW" && $$5 > top / 2)' \
	  $(MEASURE_GP_DEF) $(MEASURE_GP_DEF) > $(MEASURE_BUILD)/bad/shrunk_core.def
	! cmp -s $(MEASURE_GP_DEF) $(MEASURE_BUILD)/bad/shrunk_core.def
	$(MEASURE_RUN) --only layout --gp-def $(MEASURE_BUILD)/bad/shrunk_core.def --def $(MEASURE_DEF) \
	  --out $(MEASURE_BUILD)/bad/core > $(MEASURE_BUILD)/bad/core.log; status=$$?; cat $(MEASURE_BUILD)/bad/core.log; test $$status -ne 0
	grep -q '^measure: utilization_gp = .*: FAIL$$' $(MEASURE_BUILD)/bad/core.log
	$(MEASURE_RUN) --only layout --gp-def $(MEASURE_GP_DEF) --def $(MEASURE_DEF) --slvt-max 1 --instances-plan 52000 \
	  --out $(MEASURE_BUILD)/bad/slvt > $(MEASURE_BUILD)/bad/slvt.log; status=$$?; cat $(MEASURE_BUILD)/bad/slvt.log; test $$status -ne 0
	grep -q '^measure: slvt_share = .*: FAIL$$' $(MEASURE_BUILD)/bad/slvt.log
	grep -q '^measure: instances = .*: FAIL$$' $(MEASURE_BUILD)/bad/slvt.log
	@echo "measure: every bad input failed, as it must"

measure-bad-clock: $(MEASURE_CTS_DEF)
	mkdir -p $(MEASURE_BUILD)/bad
	$(MEASURE_RUN) --only clock --cts-def $(MEASURE_CTS_DEF) --skew-max 1 \
	  --out $(MEASURE_BUILD)/bad/skew > $(MEASURE_BUILD)/bad/skew.log; status=$$?; cat $(MEASURE_BUILD)/bad/skew.log; test $$status -ne 0
	grep -q '^measure: clock_skew_adc = .*: FAIL$$' $(MEASURE_BUILD)/bad/skew.log

# See the routed clock figures fail without SPEF, on a SPEF cut after half its nets, on one cut mid-line, on one
# with a net added that the layout lacks, and, where MEASURE_OTHER_SPEF names one, on the SPEF of another layout
MEASURE_OTHER_SPEF ?=
measure_bad_spef = $(MEASURE_BUILD)/bad/spef
measure_routed = $(MEASURE_RUN) --only clock --routed-def $(MEASURE_ROUTED_DEF)
measure-bad-spef:
	rm -rf $(measure_bad_spef)
	mkdir -p $(measure_bad_spef)
	# Name a missing SS file and leave the FF corner out
	$(measure_routed) --spef-ss $(measure_bad_spef)/none/SS.spef --out $(measure_bad_spef)/missing \
	  > $(measure_bad_spef)/missing.log; status=$$?; cat $(measure_bad_spef)/missing.log; test $$status -ne 0
	grep -q '^measure: insertion_adc_SS_signoff_spef: FAIL (can.t measure: no SPEF .*/none/SS.spef)$$' \
	  $(measure_bad_spef)/missing.log
	grep -q '^measure: skew_dsp_FF_signoff_spef: FAIL (can.t measure: no SPEF given for FF)$$' $(measure_bad_spef)/missing.log
	# Cut the SS file after half its nets and the FF file in the middle of a line
	nets=$$(grep -c '^\*D_NET' $(MEASURE_BAD_SPEF)/SS.spef); \
	  awk -v half=$$((nets / 2)) '/^\*D_NET/ && ++count > half { exit } { print }' $(MEASURE_BAD_SPEF)/SS.spef \
	  > $(measure_bad_spef)/half.spef
	head -c $$(($$(stat -c %s $(MEASURE_BAD_SPEF)/FF.spef) / 2)) $(MEASURE_BAD_SPEF)/FF.spef > $(measure_bad_spef)/torn.spef
	! cmp -s $(MEASURE_BAD_SPEF)/SS.spef $(measure_bad_spef)/half.spef
	! cmp -s $(MEASURE_BAD_SPEF)/FF.spef $(measure_bad_spef)/torn.spef
	$(measure_routed) --spef-ss $(measure_bad_spef)/half.spef --spef-ff $(measure_bad_spef)/torn.spef \
	  --out $(measure_bad_spef)/cut > $(measure_bad_spef)/cut.log; status=$$?; cat $(measure_bad_spef)/cut.log; test $$status -ne 0
	grep -q '^measure: insertion_adc_SS_signoff_spef: FAIL (can.t measure: .* unannotated .*)$$' $(measure_bad_spef)/cut.log
	grep -Eq '^measure: insertion_adc_FF_signoff_spef: FAIL \(can.t measure: .*(read_spef stopped|unannotated) .*\)$$' \
	  $(measure_bad_spef)/cut.log
	# Add a net that the layout lacks to the whole SS file
	{ cat $(MEASURE_BAD_SPEF)/SS.spef; printf '\n*D_NET foreign_net 0.0001\n*CONN\n*P foreign_net O\n*CAP\n1 foreign_net 0.0001\n*END\n'; } \
	  > $(measure_bad_spef)/foreign.spef
	$(measure_routed) --spef-ss $(measure_bad_spef)/foreign.spef --spef-ff $(measure_bad_spef)/foreign.spef \
	  --out $(measure_bad_spef)/foreign > $(measure_bad_spef)/foreign.log; status=$$?; cat $(measure_bad_spef)/foreign.log; \
	  test $$status -ne 0
	grep -q '^measure: skew_dsp_FF_signoff_spef: FAIL (can.t measure: .*foreign.spef names what the layout lacks .*net foreign_net not found' \
	  $(measure_bad_spef)/foreign.log
	# Read another layout's SPEF where one is named
	if [ -n "$(MEASURE_OTHER_SPEF)" ]; then \
	  $(measure_routed) --spef-ss $(MEASURE_OTHER_SPEF) --spef-ff $(MEASURE_OTHER_SPEF) --out $(measure_bad_spef)/other \
	    > $(measure_bad_spef)/other.log; status=$$?; cat $(measure_bad_spef)/other.log; test $$status -ne 0 && \
	  grep -Eq '^measure: insertion_adc_SS_signoff_spef: FAIL \(can.t measure: .*(unannotated|names what the layout lacks) ' \
	    $(measure_bad_spef)/other.log; \
	else \
	  echo "measure: no MEASURE_OTHER_SPEF, so no SPEF of another layout was tried"; \
	fi
	@echo "measure: every broken SPEF failed, as it must"

# Hold, repair and tie cells of the routed netlist by class
BUFFER_NETLIST ?= $(FLOW_BUILD)/6_final.v
BUFFER_BUILD   ?= build/buffer_classes
buffer_classes = $(CHECKS_PYTHON) $(CHECKS_DIR)/buffer_classes.py $(addprefix --lef ,$(checks_lefs))
# It reads the netlist as it stands and never rebuilds the layout.
buffer-classes:
	$(buffer_classes) --netlist $(BUFFER_NETLIST) --out $(BUFFER_BUILD)/counts.json

# See the count fail on a missing netlist and on one cut short
buffer-classes-bad:
	mkdir -p $(BUFFER_BUILD)/bad
	! $(buffer_classes) --netlist $(BUFFER_BUILD)/bad/missing.v
	printf 'module vologda_cfo (a);\n input a;\n BUFx2_ASAP7_75t_R hold1 (.A(a),\n' > $(BUFFER_BUILD)/bad/cut.v
	! $(buffer_classes) --netlist $(BUFFER_BUILD)/bad/cut.v
	@echo "buffer_classes: every bad input failed, as it must"
