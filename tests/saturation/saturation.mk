# Saturating error counters of the metal-only ECO level

SATURATION_DIR    := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
SATURATION_ROOT   := $(abspath $(SATURATION_DIR)/../..)
SATURATION_BUILD  ?= build/saturation
SATURATION_PYTHON ?= python3

include $(SATURATION_ROOT)/tools/sim.mk

saturation_build   := $(abspath $(SATURATION_BUILD))
saturation_src     := $(saturation_build)/src
saturation_patches  = $(sort $(wildcard eco/meco/*.patch))
saturation_rtl      = $(FLOW_RTL)

# Cell models of every threshold flavour, written from the kit by the project's script
SATURATION_CELLS_DIR ?= $(SATURATION_BUILD)/cells
saturation_cells      = $(addprefix $(SATURATION_CELLS_DIR)/,primitives.v cells_R.v cells_L.v cells_SL.v)

# Netlist of the gate-level run
# The ECO level's routed netlist by default. SATURATION_SYNTH below writes one
# of the patched RTL for a run before that level is routed.
NETLIST ?= build/meco/flow/6_final.v
SATURATION_BASE_NETLIST ?= build/flow/6_final.v
SATURATION_SYNTH         = $(SATURATION_BUILD)/synth/vologda_cfo.v

SATURATION_TIMEOUT ?= 120
SATURATION_RUN = $(SATURATION_PYTHON) $(SATURATION_DIR)/run.py \
  --command='$(SIM_COMMAND)' --library='$(SIM_LIBRARY)' --timeout $(SATURATION_TIMEOUT)

.PHONY: saturation saturation-bad saturation-gates saturation-gates-bad saturation-src saturation-synth \
  saturation-model-test

saturation-src: $(SATURATION_BUILD)/src.stamp
saturation-synth: $(SATURATION_SYNTH)

# Patch a copy of the sources as the ECO level does
$(SATURATION_BUILD)/src.stamp: $(saturation_patches) design.json $(saturation_rtl) $(wildcard model/*.py) \
  tb/vologda_cfo_tb.sv $(wildcard tests/model/*.py) $(wildcard tests/cases/*)
	@test -n "$(saturation_patches)" || { echo "saturation: no patch in eco/meco/"; exit 1; }
	@echo "saturation: patching a copy of the sources with $(notdir $(saturation_patches))"
	rm -rf $(saturation_src)
	mkdir -p $(saturation_src)/tests
	cp -r rtl model tb macros design.json $(saturation_src)/
	cp -r tests/model tests/cases $(saturation_src)/tests/
	for patch in $(saturation_patches); do patch -p1 -s -d $(saturation_src) < $$patch || exit 1; done
	$(SATURATION_PYTHON) scripts/eco_design.py design.json $(saturation_src) $(SATURATION_BUILD)/design.json
	touch $@

# Bench on the saturating copy, then on the committed RTL, where it must fail
saturation: $(SATURATION_BUILD)/src.stamp
	$(SATURATION_RUN) --build $(SATURATION_BUILD)/rtl --design $(SATURATION_BUILD)/design.json

saturation-bad:
	$(SATURATION_RUN) --build $(SATURATION_BUILD)/rtl_wrapping --design design.json --expect fail

# Reference model's self-test and vectors on the patched copy
saturation-model-test: $(SATURATION_BUILD)/src.stamp
	cd $(saturation_src) && $(SATURATION_PYTHON) tests/model/test_model.py
	cd $(saturation_src) && $(SATURATION_PYTHON) -m model.gen_cases --check --out tests/cases
	cd $(saturation_src) && $(SATURATION_PYTHON) -m model.gen_rtl_tables --check --out rtl
	diff -r tests/cases $(saturation_src)/tests/cases

# Synthesize the patched copy with the flow's script and constraints
SATURATION_THREADS ?= 4
$(SATURATION_SYNTH): SYNTH_THREADS = $(SATURATION_THREADS)
$(SATURATION_SYNTH): $(SATURATION_BUILD)/src.stamp $(SYNTH_SCRIPT)
	@echo "saturation: synthesis of the patched RTL"
	rm -rf $(@D)
	mkdir -p $(@D)
	$(SYNTHESIZE) sdc=$(abspath $(FLOW_SDC)) points= \
	  netlist=$(abspath $@).partial stages=$(abspath $(@D))/stages reports=$(abspath $(@D))/reports \
	  $(addprefix $(saturation_src)/,$(saturation_rtl)) 2> $(@D)/synth.log || { tail -20 $(@D)/synth.log; exit 1; }
	mv $@.partial $@

# Write the cell models
$(SATURATION_BUILD)/cells.stamp: scripts/cell_models.py
	mkdir -p $(@D)
	$(SATURATION_PYTHON) scripts/cell_models.py --kit $(FLOW_HOME)/platforms/asap7/verilog/stdcell \
	  --out $(SATURATION_CELLS_DIR) > $(SATURATION_BUILD)/cells.log
	touch $@

# Gate-level run with the counters preset through their flip-flops
# The run fails where NETLIST is missing. saturation-gates-bad must see the base level's
# wrapping netlist fail.
saturation-gates: $(SATURATION_BUILD)/cells.stamp
	$(SATURATION_RUN) --build $(SATURATION_BUILD)/gates --cells='$(saturation_cells)' --netlist $(NETLIST)

saturation-gates-bad: $(SATURATION_BUILD)/cells.stamp
	$(SATURATION_RUN) --build $(SATURATION_BUILD)/gates_wrapping --cells='$(saturation_cells)' \
	  --netlist $(SATURATION_BASE_NETLIST) --expect fail
