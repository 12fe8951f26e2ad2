# Tool executables and options

TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME ?= /opt/orfs/flow

SYNTH_EXE  ?= gatesyn
LAYOUT_EXE ?= /usr/local/bin/laypnr
SIM_EXE    ?= poppy
EQUIV_EXE  ?= eqcheck

# Synthesis
# The script takes name=value settings (sdc, netlist, stages, reports, points), then the sources.
# The constraints source sign-off's helper, whose folder synthesis must be allowed to read.
SYNTH_THREADS ?= 8
SYNTH_SDC_DIR ?= /opt/signoff
SYNTH_SCRIPT   = $(TOOLS_DIR)/synth.tcl
SYNTHESIZE     = $(SYNTH_EXE) $(SYNTH_SCRIPT) platform=$(FLOW_HOME)/platforms/asap7 \
                 threads=$(SYNTH_THREADS) sdc_dir=$(SYNTH_SDC_DIR)
SYNTH_VERSION := $(shell $(SYNTH_EXE) --version 2>/dev/null)

# Layout
# The stock flow runs on the layout tool, which takes OpenROAD's commands and scripts.
LAYOUT_THREADS ?= 8
LAYOUT_BATCH    = $(LAYOUT_EXE) -exit -no_splash -no_init -threads $(LAYOUT_THREADS)
LAYOUT_VERSION := $(shell $(LAYOUT_EXE) -version 2>/dev/null)

# Check that every tool that the flow and the checks call is installed
.PHONY: tools-check
tools-check:
	@for tool in $(SYNTH_EXE) $(LAYOUT_EXE) $(SIM_EXE) $(EQUIV_EXE) openroad yosys verilator sby yices-smt2 signoff; do \
	  command -v $$tool >/dev/null || { echo "tools-check: $$tool is not installed"; exit 1; }; \
	  echo "tools-check: $$tool found"; \
	done

# Layout tool's own options and settings
# The tree builder bounds all skew at 50 ps and builds no inverters, so that the flow
# can hang the macro clock pins on buffers of the tree. At 30 ps its reserve for cells,
# legalizing and routing took up the whole bound (CTS-0911: 47 ps kept back, "a limit of
# about 57 ps leaves room"), and it padded the branches: clk_adc reached 330 to 338 ps
# with 340 buffers. At 50 ps it reached 284 to 295 ps, and the trees drew 0.09 mW less.
# It aims at 45 ps of slew at the registers, which release 1.2's tree reached, where its
# own aim of 37.5 ps took 110 more leaf buffers at 714 ps.
LAYOUT_CTS_ARGS ?= -no_inverters -max_skew 50 -max_slew 45
LAYOUT_SETTINGS  = $(abspath $(TOOLS_DIR)/layout_settings.tcl)
