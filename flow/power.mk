# Bump feed points and static drop estimate

POWER_BUILD    ?= $(FLOW_BUILD)/power
POWER_DEF      ?= $(FLOW_BUILD)/3_place.def
POWER_ACTIVITY ?= 0.4
POWER_THREADS  ?= 4
POWER_PYTHON   ?= python3

power_dir         := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
power_macro_libs   = build/macros/fakeregfile_128x64.lib build/macros/fakeregfile_64x64.lib

.PHONY: power-sources power-estimate power-sources-bad

# Write sign-off's feed points from the grid's M9 straps
power-sources: signoff/power_sources.toml
signoff/power_sources.toml: $(POWER_DEF) scripts/power_sources.py
	$(POWER_PYTHON) scripts/power_sources.py --def $(POWER_DEF) --out $@

# Estimate the drop at the typical corner from the same points
power-estimate: $(POWER_BUILD)/summary.txt
$(POWER_BUILD)/summary.txt: $(POWER_DEF) scripts/power_sources.py $(power_dir)/power_estimate.tcl \
    $(power_dir)/parasitics.tcl $(power_macro_libs)
	mkdir -p $(POWER_BUILD)
	$(POWER_PYTHON) scripts/power_sources.py --def $(POWER_DEF) --out $(POWER_BUILD)/power_sources.toml --vsrc $(POWER_BUILD)
	FLOW_HOME=$(FLOW_HOME) IR_DEF=$(POWER_DEF) IR_SDC=$(FLOW_SDC) IR_OUT=$(POWER_BUILD) IR_VSRC=$(POWER_BUILD) \
	  IR_MACRO_LIBS='$(power_macro_libs)' IR_ACTIVITY=$(POWER_ACTIVITY) IR_LIMITS=signoff/vologda_cfo.limits.toml \
	  openroad -no_init -no_splash -threads $(POWER_THREADS) -exit $(power_dir)/power_estimate.tcl \
	  > $(POWER_BUILD)/estimate.log 2>&1 || { tail -20 $(POWER_BUILD)/estimate.log; exit 1; }
	cat $@

# See the feed points fail on a grid without M9 straps
power-sources-bad: $(POWER_DEF)
	mkdir -p $(POWER_BUILD)/bad
	grep -v ' M9 ' $(POWER_DEF) > $(POWER_BUILD)/bad/no_m9.def
	! $(POWER_PYTHON) scripts/power_sources.py --def $(POWER_BUILD)/bad/no_m9.def --out $(POWER_BUILD)/bad/out.toml

# Power of the sign-off run by cell class, unit and register group
POWER_RUN ?= build/signoff/vologda_cfo_1g4
POWER_BREAKDOWN_OUT ?= build/power_breakdown
.PHONY: power-breakdown power-breakdown-bad
power-breakdown:
	$(POWER_PYTHON) scripts/power_breakdown.py --run $(POWER_RUN) --out $(POWER_BREAKDOWN_OUT)

# See it fail on a run whose activity table is cut inside a line
power-breakdown-bad:
	mkdir -p build/bad/power_run/power build/bad/power_run/activity
	cp $(POWER_RUN)/report.json $(POWER_RUN)/power/instances.tsv build/bad/power_run/
	mv build/bad/power_run/instances.tsv build/bad/power_run/power/
	head -c 4000 $(POWER_RUN)/activity/activity.tcl > build/bad/power_run/activity/activity.tcl
	! $(POWER_PYTHON) scripts/power_breakdown.py --run build/bad/power_run --out build/bad/power_breakdown
	@echo "power_breakdown: the cut activity table failed, as it must"

# Idle clk_dsp cycles of the workload run and the clock power they cost
IDLE_BUILD ?= build/idle
.PHONY: idle-cycles idle-cycles-bad

idle-cycles:
	$(POWER_PYTHON) scripts/idle_cycles.py --out $(IDLE_BUILD) --power $(POWER_RUN)

# See it fail on a missing trace and on one cut inside its definitions
idle-cycles-bad:
	mkdir -p $(IDLE_BUILD)/bad
	! $(POWER_PYTHON) scripts/idle_cycles.py --out $(IDLE_BUILD)/bad --vcd $(IDLE_BUILD)/bad/missing.vcd
	test -s $(IDLE_BUILD)/workload.vcd || $(MAKE) --no-print-directory idle-cycles
	head -c 3000 $(IDLE_BUILD)/workload.vcd > $(IDLE_BUILD)/bad/cut.vcd
	! $(POWER_PYTHON) scripts/idle_cycles.py --out $(IDLE_BUILD)/bad --vcd $(IDLE_BUILD)/bad/cut.vcd
	@echo "idle_cycles: every bad input failed, as it must"
