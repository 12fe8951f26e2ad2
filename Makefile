# Vologda-CFO

export FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CONFIG = signoff/vologda_cfo_1g4.toml
.DEFAULT_GOAL := all

include tools/tools.mk
include flow/flow.mk
include tests/xcheck/xcheck.mk
include tests/pulses/pulses.mk
include tests/mutants/mutants.mk
include tests/release/release.mk
-include tools/equiv.mk
include scripts/checks.mk
include scripts/worst_paths.mk
include flow/power.mk
include flow/eco.mk
include flow/meco.mk
include flow/handoff.mk
-include tests/eco_proof/eco_proof.mk
include tests/gate_proof/gate_proof.mk
include tests/saturation/saturation.mk

.PHONY: peak-share-cases all ci test model-test unit function mutants coverage runs-pictures macro-libs early place-checks place-checks-bad checks-bad signoff signoff-meco spare-usage spare-usage-bad handoff port-slack port-slack-bad bench-bad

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

# Vectors of the peak-share bench, written by the model
PEAK_SHARE_CASES = build/peak_share/cases
peak-share-cases: $(PEAK_SHARE_CASES)/.stamp
$(PEAK_SHARE_CASES)/.stamp: tests/peak_share/gen.py $(wildcard model/*.py)
	rm -rf $(@D)
	$(PYTHON) tests/peak_share/gen.py --out $(@D)
	touch $@

# Sign-off groups that need only the sources
function: macro-libs peak-share-cases
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/function

mutants: macro-libs peak-share-cases
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only mutants --out build/signoff/mutants

coverage: macro-libs peak-share-cases
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only coverage --out build/signoff/coverage

# Constraints and taps on the placed design
early: $(FLOW_BUILD)/3_place.def macro-libs
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/3_place.def --out build/signoff/early

# Constraints, legal placement and supplies on the placed design
# Setup slack after placement must lie within 40 ps of the period in func (the flow's mode) and capture.
# Scan links that cross another domain's cells after global placement are buffered at their
# drivers (flow/place_repair.tcl), where they hung 12 fF on an FFT rotator flip-flop's output and
# the placed design read -71.6 ps in release 1.3.1.
# The shift mode is judged by the early run alone: the timer passes no edge through a clock gate whose test enable is held high.
place-checks: $(FLOW_BUILD)/3_place.def
	$(PYTHON) scripts/place_checks.py --def $(FLOW_BUILD)/3_place.def --modes flow,capture --min-slack -40 --log build/place_checks

place-checks-bad: $(FLOW_BUILD)/3_place.def
	mkdir -p build/bad
	printf 'source %s\nset_false_path -to [get_pins no_such_register/D]\n' $(abspath constraints/vologda_cfo.sdc) > build/bad/unmatched.sdc
	! $(PYTHON) scripts/place_checks.py --def $(FLOW_BUILD)/3_place.def --modes flow --sdc build/bad/unmatched.sdc --log build/bad/place_checks

# Worst slack of each port group, read from the sign-off run's timing tables
PORT_SLACK_RUN ?= build/signoff/vologda_cfo_1g4
port-slack:
	$(PYTHON) scripts/port_slack.py $(PORT_SLACK_RUN)/timing

# See it fail on a timing folder with no tables
port-slack-bad:
	mkdir -p build/bad/no_timing
	! $(PYTHON) scripts/port_slack.py build/bad/no_timing

# Own checks must fail on a bad input
checks-bad: xcheck-bad pulses-bad check-floorplan-bad macro-libs-bad equiv-bad place-checks-bad cell-models-bad scan-shift-bad measure-bad power-sources-bad refine-mutants-bad port-slack-bad bench-bad buffer-classes-bad ring-mutants

macro-libs-bad:
	mkdir -p build/bad
	printf 'library (bad) {\n  cell (bad) {\n  }\n}\n' > build/bad/no_power.lib
	! $(PYTHON) scripts/macro_liberty.py build/bad/no_power.lib build/bad/out.lib

# See the reuse run fail in the simulator on a copy of its vectors in which the
# first burst that leaves on a later burst's descriptor is expected to keep its own tag
BENCH_BAD = build/bad/bench
BENCH_CELLS = $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_AO_RVT_TT_201020.v)
BENCH_SOURCES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  $(wildcard macros/*.sv) tb/vologda_cfo_tb.sv
bench-bad:
	@echo "bench-bad: reuse run with the first reused burst expected to keep its own tag"
	mkdir -p $(BENCH_BAD)/cases
	cp tests/cases/reuse.stim tests/cases/reuse.len $(BENCH_BAD)/cases/
	awk 'NR > 1 && $$10 != $$2 && !n { n = NR - 1; $$10 = $$2 } 1' tests/cases/reuse.bursts > $(BENCH_BAD)/cases/reuse.bursts
	awk 'FNR == NR { if (FNR > 1 && $$10 != $$2 && !n) { n = FNR - 1; tag = $$2 } next } \
	  substr($$0, 2, 1) == "3" { burst++ } \
	  burst == n && substr($$0, 2, 1) ~ /[23]/ { $$0 = substr($$0, 1, 2) tag substr($$0, 5) } 1' \
	  tests/cases/reuse.bursts tests/cases/reuse.out > $(BENCH_BAD)/cases/reuse.out
	! cmp -s tests/cases/reuse.out $(BENCH_BAD)/cases/reuse.out
	printf '%s\n' $(foreach cell,$(BENCH_CELLS),'$(subst {file},$(cell),$(SIM_LIBRARY))') $(BENCH_SOURCES) > $(BENCH_BAD)/files.f
	$(subst {top},vologda_cfo_tb,$(subst {files},$(BENCH_BAD)/files.f,$(SIM_COMMAND))) \
	  +test=reuse +cases=$(BENCH_BAD)/cases +period_ns=0.714 > $(BENCH_BAD)/sim.log 2>&1; grep '^BENCH' $(BENCH_BAD)/sim.log | head -3
	grep -q '^BENCH FAIL test=reuse .*: burst [0-9]* left with tag' $(BENCH_BAD)/sim.log
	! grep -q '^BENCH PASS' $(BENCH_BAD)/sim.log
	@echo "bench-bad: the reuse run failed on the wrong tag, as it must"

test: model-test function xcheck pulses

# Everything that CI runs, side by side on every core
# The flow is named first because the placed design's checks wait for it. Each check
# writes folders of its own, and a target's output is printed when it ends.
CI_JOBS ?= $(shell nproc)
CI_CHECKS = place early equiv place-checks mutants coverage test unit check-floorplan scan-shift checks-bad
ci:
	$(MAKE) --no-print-directory --keep-going -j $(CI_JOBS) --output-sync=target $(CI_CHECKS)

# Run the stock flow's own make serially, because under -j it asks for a stage's
# constraints before the stage that writes them has run
$(FLOW_BUILD)/%.odb: FLOW_MAKE += -j 1

# Lower the priority of the sign-off groups that need only the sources, so that the
# flow and the early run on its placement, the longest chain, keep their cores
function mutants coverage: SIGNOFF := nice -n 10 $(SIGNOFF)

# Small pictures for the README and runs/, reduced to a few colours
# The routed layout is the base's, after the ECO stage's repair, and the metal-only ECO
# level's is drawn with the spares it used ringed.
runs-pictures: $(FLOW_BUILD)/3_place.def $(ROUTED_FLOW)/6_final.def $(MECO_BUILD)/flow/6_final.def
	for stage in $(FLOW_BUILD)/3_place:placement $(ROUTED_FLOW)/6_final:layout; do \
	  PICTURE_LEFS='$(flow_lefs)' PICTURE_DEF=$${stage%%:*}.def PICTURE_PNG=build/$${stage#*:}.png \
	    PICTURE_RESOLUTION=0.2 QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl > build/$${stage#*:}.log 2>&1 || exit 1; \
	  convert build/$${stage#*:}.png -colors 16 runs/$${stage#*:}.png; \
	done
	PICTURE_LEFS='$(flow_lefs)' PICTURE_DEF=$(MECO_BUILD)/flow/6_final.def PICTURE_PNG=build/layout_meco.png \
	  PICTURE_RESOLUTION=0.2 QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl > build/layout_meco.log 2>&1
	$(PYTHON) scripts/mark_picture.py --def $(MECO_BUILD)/flow/6_final.def --changes $(MECO_BUILD)/flow/meco_changes.txt \
	  --picture build/layout_meco.png --resolution 0.2 --out runs/layout_meco.png

# The ECO stage's repair of the routed design, the whole sign-off run on its result,
# then the own checks on the routed netlist and the hand-off views
# Every step runs even when an earlier one fails, and the target fails if any did.
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
ROUTED_CELLS = $(abspath $(CELL_FILES))
signoff: macro-libs peak-share-cases final
	$(MAKE) --no-print-directory eco
	status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/vologda_cfo_1g4 || status=1; \
	rm -f $(SCAN_NETLIST); \
	$(MAKE) --no-print-directory scan-shift SCAN_DEF=$(ROUTED_FLOW)/6_final.def SCAN_BUILD=build/scan_final || status=1; \
	$(MAKE) --no-print-directory xcheck XCHECK_NETLIST=$(abspath $(SCAN_NETLIST)) CELL_MODELS='$(ROUTED_CELLS)' || status=1; \
	$(MAKE) --no-print-directory pulses PULSES_NETLIST=$(abspath $(SCAN_NETLIST)) CELL_MODELS='$(ROUTED_CELLS)' || status=1; \
	$(MAKE) --no-print-directory measure MEASURE_DEF=$(ROUTED_FLOW)/6_final.def MEASURE_ROUTED_DEF=$(ROUTED_FLOW)/6_final.def \
	  MEASURE_SPEF=build/signoff/vologda_cfo_1g4/parasitics || status=1; \
	$(MAKE) --no-print-directory port-slack || status=1; \
	$(MAKE) --no-print-directory worst-paths worst-paths-bad WORST_FLOW=$(ROUTED_FLOW) WORST_JOBS=6 || status=1; \
	$(MAKE) --no-print-directory power-breakdown power-breakdown-bad || status=1; \
	$(MAKE) --no-print-directory buffer-classes BUFFER_NETLIST=$(ROUTED_FLOW)/6_final.v || status=1; \
	$(MAKE) --no-print-directory refine-mutants || status=1; \
	$(MAKE) --no-print-directory eco-proof eco-proof-bad || status=1; \
	$(MAKE) --no-print-directory gate-proof gate-proof-bad || status=1; \
	$(MAKE) --no-print-directory eco-leaf-rule eco-leaf-rule-bad ECO_LEAF_DB=$(ROUTED_FLOW)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory handoff handoff-bad || status=1; \
	$(MAKE) --no-print-directory check-floorplan check-floorplan-bad check-spares-routed check-spares-routed-bad || status=1; \
	rm -f $(SCAN_NETLIST); \
	$(MAKE) --no-print-directory signoff-meco || status=1; \
	exit $$status

# The metal-only ECO level on the base's routed database, its sign-off run and its own checks
MECO_SIGNOFF_CONFIG = signoff/vologda_cfo_1g4_meco.toml
MECO_RUN = build/signoff/vologda_cfo_1g4-meco
signoff-meco: macro-libs peak-share-cases
	status=0; \
	$(MAKE) --no-print-directory meco meco-synth || exit 1; \
	$(MAKE) --no-print-directory meco-timing || status=1; \
	$(SIGNOFF) run $(MECO_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(MECO_RUN) || status=1; \
	rm -f $(SCAN_NETLIST); \
	$(MAKE) --no-print-directory scan-shift SCAN_DEF=$(MECO_BUILD)/flow/6_final.def SCAN_BUILD=build/scan_meco || status=1; \
	$(MAKE) --no-print-directory xcheck XCHECK_NETLIST=$(abspath $(SCAN_NETLIST)) CELL_MODELS='$(ROUTED_CELLS)' || status=1; \
	$(MAKE) --no-print-directory pulses PULSES_NETLIST=$(abspath $(SCAN_NETLIST)) CELL_MODELS='$(ROUTED_CELLS)' || status=1; \
	$(MAKE) --no-print-directory measure MEASURE_DEF=$(MECO_BUILD)/flow/6_final.def MEASURE_ROUTED_DEF=$(MECO_BUILD)/flow/6_final.def \
	  MEASURE_SPEF=$(MECO_RUN)/parasitics MEASURE_BUILD=build/measure_meco || status=1; \
	$(MAKE) --no-print-directory port-slack PORT_SLACK_RUN=$(MECO_RUN) || status=1; \
	$(MAKE) --no-print-directory power-breakdown POWER_RUN=$(MECO_RUN) POWER_BREAKDOWN_OUT=build/power_breakdown_meco || status=1; \
	$(MAKE) --no-print-directory saturation saturation-bad || status=1; \
	$(MAKE) --no-print-directory saturation-gates saturation-gates-bad NETLIST=$(MECO_BUILD)/flow/6_final.v \
	  SATURATION_BASE_NETLIST=$(ROUTED_FLOW)/6_final.v || status=1; \
	$(MAKE) --no-print-directory spare-usage spare-usage-bad || status=1; \
	$(MAKE) --no-print-directory meco-carries-bad || status=1; \
	$(MAKE) --no-print-directory handoff HANDOFF_FLOW=$(MECO_BUILD)/flow HANDOFF_BUILD=build/handoff_meco || status=1; \
	rm -f $(SCAN_NETLIST); \
	exit $$status

# Spare cells that the ECO level used and left
SPARE_MODULES = $(flow_results)/../../../../reports/asap7/vologda_cfo/base/spares.tsv
spare-usage:
	$(PYTHON) scripts/spare_usage.py --modules $(SPARE_MODULES) --start-def $(ROUTED_FLOW)/6_final.def \
	  --changes $(MECO_BUILD)/flow/meco_changes.txt --out build/spare_usage.tsv

# See it fail on a record that names a cell of no spare module
spare-usage-bad:
	mkdir -p build/bad
	sed '0,/^used spare_[0-9]*_/s//used spare_999_/' $(MECO_BUILD)/flow/meco_changes.txt > build/bad/meco_changes.txt
	! cmp -s $(MECO_BUILD)/flow/meco_changes.txt build/bad/meco_changes.txt
	! $(PYTHON) scripts/spare_usage.py --modules $(SPARE_MODULES) --start-def $(ROUTED_FLOW)/6_final.def \
	  --changes build/bad/meco_changes.txt
	@echo "spare-usage-bad: the record with a foreign cell failed, as it must"
