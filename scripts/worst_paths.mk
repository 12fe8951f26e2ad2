# Worst paths of the routed design

WORST_DIR      := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
WORST_FLOW     ?= $(or $(FLOW_BUILD),build/flow)
WORST_MACROS   ?= build/macros
WORST_SIGNOFF  ?= build/signoff/vologda_cfo_1g4
WORST_BUILD    ?= build/worst_paths
WORST_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
WORST_PYTHON   ?= python3
WORST_OPENROAD ?= openroad
# Sessions at a time, one thread each
WORST_JOBS     ?= 2
WORST_TIMEOUT  ?= 1800

worst_paths = $(WORST_PYTHON) $(WORST_DIR)/worst_paths.py --flow $(WORST_FLOW) --macros $(WORST_MACROS) \
  --platform $(WORST_PLATFORM) --openroad $(WORST_OPENROAD) --jobs $(WORST_JOBS) --timeout $(WORST_TIMEOUT)
worst_bad = $(WORST_BUILD)/bad

.PHONY: worst-paths worst-paths-bad

# Time every mode at SS and FF on sign-off's parasitics and hold the result to sign-off's tables
worst-paths:
	$(worst_paths) --signoff $(WORST_SIGNOFF) --out $(WORST_BUILD)

# See the comparison fail without parasitics, and on sign-off tables with one worst slack moved by
# 2 ps and one worst line taken out
# The altered tables are compared with the sessions of the last worst-paths run, which are not redone.
worst-paths-bad:
	rm -rf $(worst_bad)
	mkdir -p $(worst_bad)/no_parasitics/parasitics $(worst_bad)/altered/signoff $(worst_bad)/altered/out
	cp -rs $(abspath $(WORST_SIGNOFF))/timing $(worst_bad)/no_parasitics/
	$(worst_paths) --signoff $(worst_bad)/no_parasitics --out $(worst_bad)/no_parasitics/out \
	  > $(worst_bad)/no_parasitics.log; status=$$?; cat $(worst_bad)/no_parasitics.log; test $$status -ne 0
	grep -q '^worst_paths: FAIL, missing .*/parasitics/SS.spef$$' $(worst_bad)/no_parasitics.log
	cp -rs $(abspath $(WORST_SIGNOFF))/timing $(abspath $(WORST_SIGNOFF))/parasitics $(worst_bad)/altered/signoff/
	rm $(worst_bad)/altered/signoff/timing/func/SS/sta.tsv $(worst_bad)/altered/signoff/timing/shift/FF/sta.tsv
	awk -F '\t' -v OFS='\t' '$$1 == "worst" && $$2 == "max" { $$3 = sprintf("%.6f", $$3 + 0.002) } 1' \
	  $(WORST_SIGNOFF)/timing/func/SS/sta.tsv > $(worst_bad)/altered/signoff/timing/func/SS/sta.tsv
	grep -v '^worst' $(WORST_SIGNOFF)/timing/shift/FF/sta.tsv > $(worst_bad)/altered/signoff/timing/shift/FF/sta.tsv
	cp $(WORST_BUILD)/*_SS.tsv $(WORST_BUILD)/*_FF.tsv $(worst_bad)/altered/out/
	$(worst_paths) --signoff $(worst_bad)/altered/signoff --out $(worst_bad)/altered/out --reuse \
	  > $(worst_bad)/altered.log; status=$$?; cat $(worst_bad)/altered.log; test $$status -ne 0
	grep -q '^worst_paths: FAIL, func SS setup: worst .* sign-off .* ps$$' $(worst_bad)/altered.log
	grep -q '^worst_paths: FAIL, shift FF hold: no worst min line' $(worst_bad)/altered.log
	@echo "worst_paths: every bad input failed, as it must"

# Worst setup at SS and hold at SS and FF in func mode with sign-off's parasitics and with the flow's own extraction
# The flow's final report times the layout on its own SPEF, and this shows how far that alone moves the slack.
PARASITICS_FLOW_SPEF ?= $(flow_results)/6_final.spef
PARASITICS_BUILD     ?= build/parasitics_compare
parasitics_compare = $(WORST_PYTHON) $(WORST_DIR)/parasitics_compare.py --flow $(WORST_FLOW) --macros $(WORST_MACROS) \
  --platform $(WORST_PLATFORM) --openroad $(WORST_OPENROAD) --timeout $(WORST_TIMEOUT) --signoff $(WORST_SIGNOFF)

.PHONY: parasitics-compare parasitics-compare-bad

parasitics-compare:
	mkdir -p $(PARASITICS_BUILD)
	$(parasitics_compare) --flow-spef $(PARASITICS_FLOW_SPEF) --out $(PARASITICS_BUILD) > $(PARASITICS_BUILD).log; \
	  status=$$?; cat $(PARASITICS_BUILD).log; test $$status -eq 0

# See the comparison fail on a missing flow SPEF, on a SPEF in other units, and on the last run's tables
# with the worst setup line taken out of one
parasitics-compare-bad:
	rm -rf $(PARASITICS_BUILD)_bad
	mkdir -p $(PARASITICS_BUILD)_bad
	! $(parasitics_compare) --flow-spef $(PARASITICS_BUILD)_bad/none.spef --out $(PARASITICS_BUILD)_bad/none \
	  > $(PARASITICS_BUILD)_bad/none.log
	grep -q '^parasitics: FAIL, missing .*none.spef$$' $(PARASITICS_BUILD)_bad/none.log
	sed 's/^\*C_UNIT 1 PF/*C_UNIT 1 FF/' $(PARASITICS_FLOW_SPEF) > $(PARASITICS_BUILD)_bad/femto.spef
	! $(parasitics_compare) --flow-spef $(PARASITICS_BUILD)_bad/femto.spef --out $(PARASITICS_BUILD)_bad/femto \
	  > $(PARASITICS_BUILD)_bad/femto.log
	grep -q '^parasitics: FAIL, .*femto.spef: units' $(PARASITICS_BUILD)_bad/femto.log
	mkdir -p $(PARASITICS_BUILD)_bad/cut/signoff $(PARASITICS_BUILD)_bad/cut/flow
	cp $(PARASITICS_BUILD)/signoff/func_*.tsv $(PARASITICS_BUILD)_bad/cut/signoff/
	cp $(PARASITICS_BUILD)/flow/func_*.tsv $(PARASITICS_BUILD)_bad/cut/flow/
	grep -v '^worst	setup' $(PARASITICS_BUILD)/signoff/func_SS.tsv > $(PARASITICS_BUILD)_bad/cut/signoff/func_SS.tsv
	! $(parasitics_compare) --flow-spef $(PARASITICS_FLOW_SPEF) --out $(PARASITICS_BUILD)_bad/cut --reuse \
	  > $(PARASITICS_BUILD)_bad/cut.log
	grep -q '^parasitics: FAIL, .*cut/signoff/func_SS.tsv has no worst setup' $(PARASITICS_BUILD)_bad/cut.log
	@echo "parasitics: every bad input failed, as it must"

# Setup slack of sign-off's 100 worst endpoints at SS in func mode on the flow's global-route estimate
# and on sign-off's parasitics, both timed on the global-routed database by the layout tool
# Design changes are judged at global route, and this shows how far that estimate stands from sign-off.
GRT_DB       ?= $(WORST_FLOW)/5_1_grt.odb
GRT_LAYER_RC ?= flow/layer_rc.tcl
GRT_ROOT     ?= $(CURDIR)
GRT_BUILD    ?= build/grt_compare
grt_compare = $(WORST_PYTHON) $(WORST_DIR)/grt_compare.py --macros $(WORST_MACROS) --platform $(WORST_PLATFORM) \
  --layout-tool $(LAYOUT_EXE) --timeout $(WORST_TIMEOUT) --layer-rc $(GRT_LAYER_RC) --root $(GRT_ROOT)

.PHONY: grt-compare grt-compare-bad

grt-compare:
	mkdir -p $(GRT_BUILD)
	$(grt_compare) --grt-db $(GRT_DB) --signoff $(WORST_SIGNOFF) --out $(GRT_BUILD) > $(GRT_BUILD).log; \
	  status=$$?; cat $(GRT_BUILD).log; test $$status -eq 0

# See the comparison fail on a missing database, on a DEF given as the database, and on
# sign-off's timing table cut in half
grt-compare-bad:
	rm -rf $(GRT_BUILD)_bad
	mkdir -p $(GRT_BUILD)_bad/cut/timing/func/SS
	! $(grt_compare) --grt-db $(GRT_BUILD)_bad/none.odb --signoff $(WORST_SIGNOFF) --out $(GRT_BUILD)_bad/none \
	  > $(GRT_BUILD)_bad/none.log
	grep -q '^grt_compare: FAIL, missing .*none.odb$$' $(GRT_BUILD)_bad/none.log
	! $(grt_compare) --grt-db $(WORST_FLOW)/6_final.def --signoff $(WORST_SIGNOFF) --out $(GRT_BUILD)_bad/def \
	  > $(GRT_BUILD)_bad/def.log
	grep -q '^grt_compare: FAIL, the estimate session: ' $(GRT_BUILD)_bad/def.log
	ln -s $(abspath $(WORST_SIGNOFF))/parasitics $(GRT_BUILD)_bad/cut/parasitics
	table=$(WORST_SIGNOFF)/timing/func/SS/sta.tsv; \
	  head -n $$(($$(wc -l < $$table) / 2)) $$table > $(GRT_BUILD)_bad/cut/timing/func/SS/sta.tsv
	! $(grt_compare) --grt-db $(GRT_DB) --signoff $(GRT_BUILD)_bad/cut --out $(GRT_BUILD)_bad/cut/out \
	  > $(GRT_BUILD)_bad/cut.log
	grep -q '^grt_compare: FAIL, .*cut/timing/func/SS/sta.tsv has no end line$$' $(GRT_BUILD)_bad/cut.log
	@echo "grt_compare: every bad input failed, as it must"

# Per-layer wire resistance and capacitance fitted to sign-off's extraction of a routed layout
# The fitted values go into flow/layer_rc.tcl by hand, with the layout they came from.
RC_FIT_DEF   ?= $(WORST_FLOW)/6_final.def
RC_FIT_SPEF  ?= $(WORST_SIGNOFF)/parasitics/SS.spef
RC_FIT_LEF   ?= $(WORST_PLATFORM)/lef/asap7_tech_1x_201209.lef
RC_FIT_BUILD ?= build/rc_fit
rc_fit = $(WORST_PYTHON) $(WORST_DIR)/rc_fit.py --lef $(RC_FIT_LEF)

.PHONY: rc-fit rc-fit-bad

rc-fit:
	mkdir -p $(RC_FIT_BUILD)
	$(rc_fit) --def $(RC_FIT_DEF) --spef $(RC_FIT_SPEF) --tcl $(RC_FIT_BUILD)/layer_rc.tcl \
	  --table $(RC_FIT_BUILD)/nets.tsv > $(RC_FIT_BUILD).log; status=$$?; cat $(RC_FIT_BUILD).log; test $$status -eq 0

# See the fit fail on a missing SPEF, on a DEF cut off inside its nets, and on a SPEF with one
# resistor's value taken out
rc-fit-bad:
	rm -rf $(RC_FIT_BUILD)_bad
	mkdir -p $(RC_FIT_BUILD)_bad
	! $(rc_fit) --def $(RC_FIT_DEF) --spef $(RC_FIT_BUILD)_bad/none.spef > $(RC_FIT_BUILD)_bad/none.log
	grep -q '^rc_fit: FAIL, missing .*none.spef$$' $(RC_FIT_BUILD)_bad/none.log
	awk '/^NETS /{ nets = NR } nets && NR > nets + 5000 { exit } { print }' $(RC_FIT_DEF) > $(RC_FIT_BUILD)_bad/cut.def
	! $(rc_fit) --def $(RC_FIT_BUILD)_bad/cut.def --spef $(RC_FIT_SPEF) > $(RC_FIT_BUILD)_bad/cut.log
	grep -q '^rc_fit: FAIL, .*cut.def has no complete NETS section$$' $(RC_FIT_BUILD)_bad/cut.log
	awk '/^\*RES/ { res = 1 } res == 1 && /^[0-9]/ { $$4 = ""; res = 2 } { print }' $(RC_FIT_SPEF) > $(RC_FIT_BUILD)_bad/short.spef
	! $(rc_fit) --def $(RC_FIT_DEF) --spef $(RC_FIT_BUILD)_bad/short.spef > $(RC_FIT_BUILD)_bad/short.log
	grep -q "^rc_fit: FAIL, .*short.spef:[0-9]*: can't read resistor" $(RC_FIT_BUILD)_bad/short.log
	@echo "rc_fit: every bad input failed, as it must"
