# Vologda-CFO

export FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CONFIG = signoff/vologda_cfo.toml
.DEFAULT_GOAL := all

include tools/tools.mk
include flow/flow.mk
include tests/xcheck/xcheck.mk
include tests/pulses/pulses.mk
-include tools/equiv.mk
include scripts/checks.mk
include flow/power.mk
include flow/handoff.mk

.PHONY: all ci test model-test unit function mutants coverage runs-pictures macro-libs early place-checks place-checks-bad checks-bad signoff handoff port-slack port-slack-bad

all: place

# Reference model, its tables and the committed vectors
model-test:
	$(PYTHON) tests/model/test_model.py
	$(PYTHON) -m model.gen_cases --check --out tests/cases
	$(PYTHON) -m model.gen_rtl_tables --check

# Unit benches
unit:
	$(PYTHON) tests/unit/estimator/run.py --points 64 --seeds 4
	$(PYTHON) tests/unit/datapath/run.py
	bash tests/unit/control/run.sh

# Run-time macro views without placeholder power
MACRO_LIBS = build/macros/fakeregfile_128x64.lib build/macros/fakeregfile_64x64.lib
macro-libs: $(MACRO_LIBS)
build/macros/%.lib: scripts/macro_liberty.py
	mkdir -p $(@D)
	$(PYTHON) scripts/macro_liberty.py $(FLOW_HOME)/platforms/asap7/lib/NLDM/$*.lib $@

# Sign-off groups that need only the sources
function: macro-libs
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/function

mutants: macro-libs
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only mutants --out build/signoff/mutants

coverage: macro-libs
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only coverage --out build/signoff/coverage

# Constraints and taps on the placed design
early: $(FLOW_BUILD)/3_place.def macro-libs
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/3_place.def --out build/signoff/early

# Constraints, legal placement and supplies on the placed design
# Setup slack after placement must lie within 40 ps of the period in func (the flow's mode) and capture.
# The shift mode is judged by the early run alone: the timer passes no edge through a clock gate whose test enable is held high.
place-checks: $(FLOW_BUILD)/3_place.def
	$(PYTHON) scripts/place_checks.py --def $(FLOW_BUILD)/3_place.def --modes flow,capture --log build/place_checks

place-checks-bad: $(FLOW_BUILD)/3_place.def
	mkdir -p build/bad
	printf 'source %s\nset_false_path -to [get_pins no_such_register/D]\n' $(abspath constraints/vologda_cfo.sdc) > build/bad/unmatched.sdc
	! $(PYTHON) scripts/place_checks.py --def $(FLOW_BUILD)/3_place.def --modes flow --sdc build/bad/unmatched.sdc --log build/bad/place_checks

# Worst slack of each port group, read from the sign-off run's timing tables
port-slack:
	$(PYTHON) scripts/port_slack.py build/signoff/vologda_cfo/timing

# See it fail on a timing folder with no tables
port-slack-bad:
	mkdir -p build/bad/no_timing
	! $(PYTHON) scripts/port_slack.py build/bad/no_timing

# Own checks must fail on a bad input
checks-bad: xcheck-bad pulses-bad check-floorplan-bad macro-libs-bad equiv-bad place-checks-bad cell-models-bad scan-shift-bad measure-bad power-sources-bad port-slack-bad

macro-libs-bad:
	mkdir -p build/bad
	printf 'library (bad) {\n  cell (bad) {\n  }\n}\n' > build/bad/no_power.lib
	! $(PYTHON) scripts/macro_liberty.py build/bad/no_power.lib build/bad/out.lib

test: model-test function xcheck pulses

ci: test mutants coverage unit place place-checks check-floorplan scan-shift early equiv checks-bad

# Small pictures for the README and runs/, reduced to a few colours
runs-pictures: $(FLOW_BUILD)/3_place.def $(FLOW_BUILD)/6_final.def
	for stage in 3_place:placement 6_final:layout; do \
	  PICTURE_LEFS='$(flow_lefs)' PICTURE_DEF=$(FLOW_BUILD)/$${stage%%:*}.def PICTURE_PNG=build/$${stage#*:}.png \
	    PICTURE_RESOLUTION=0.2 QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl > build/$${stage#*:}.log 2>&1 || exit 1; \
	  convert build/$${stage#*:}.png -colors 16 runs/$${stage#*:}.png; \
	done

# The whole sign-off run on the routed design, then the own checks on the routed netlist and the hand-off views
# Every step runs even when an earlier one fails, and the target fails if any did.
ROUTED_CELLS = $(abspath $(CELL_FILES))
signoff: macro-libs final
	status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --out build/signoff/vologda_cfo || status=1; \
	rm -f $(SCAN_NETLIST); \
	$(MAKE) --no-print-directory scan-shift SCAN_DEF=$(FLOW_BUILD)/6_final.def SCAN_BUILD=build/scan_final || status=1; \
	$(MAKE) --no-print-directory xcheck XCHECK_NETLIST=$(abspath $(SCAN_NETLIST)) CELL_MODELS='$(ROUTED_CELLS)' || status=1; \
	$(MAKE) --no-print-directory pulses PULSES_NETLIST=$(abspath $(SCAN_NETLIST)) CELL_MODELS='$(ROUTED_CELLS)' || status=1; \
	$(MAKE) --no-print-directory measure MEASURE_DEF=$(FLOW_BUILD)/6_final.def || status=1; \
	$(MAKE) --no-print-directory port-slack || status=1; \
	$(MAKE) --no-print-directory handoff handoff-bad || status=1; \
	rm -f $(SCAN_NETLIST); \
	exit $$status
