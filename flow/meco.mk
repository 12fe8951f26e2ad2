# Metal-only ECO on the base's routed database

MECO_BUILD     ?= build/meco
MECO_PATCH_DIR ?= eco/meco

# Counters that saturate, each with the register whose output carries its domain's
# reset, the most it steps by in a cycle and, where given, the lowest bit that is rebuilt
# from the carry into it
# u_write_reset.running is the clk_adc write side's reset (write_reset = ~running), and
# the last stage of the clk_dsp reset synchronizer is clk_dsp's. ADC_MISSING counts up to
# two completions a cycle. Its bits 15 to 11 end the longest paths of its adder; forced
# at D by an OR2, they missed by up to 34 ps at SS. So bits 10 and up are rebuilt from
# the carry into bit 10, which arrives about 110 ps before D's required time. From bit
# 8, the early logic of eight bits loaded the count's outputs to 18 fF and missed.
MECO_COUNTERS ?= u_ingress.spacing_errors:u_write_reset.running:1 \
                 u_burst_table.missing_count:u_write_reset.running:2:10 \
                 u_read_align.slip_count:u_dsp_reset_sync.reset_stage_reg[1]:1

meco_build   := $(abspath $(MECO_BUILD))
meco_work    := $(meco_build)/flow/orfs
meco_results := $(meco_work)/results/asap7/vologda_cfo/base
meco_reports := $(meco_work)/reports/asap7/vologda_cfo/base
meco_logs    := $(meco_work)/logs/asap7/vologda_cfo/base

# The start is the base's routed database, its constraints and its final extraction
MECO_START     = $(ROUTED_FLOW)/6_final.odb
meco_start_sdc = $(eco_results)/6_final.sdc
meco_spef      = $(eco_results)/6_final.spef

# Nets that carry into each bit of the counters rebuilt from a carry, read from the
# routed base's netlist
meco_carry_counters = $(foreach entry,$(MECO_COUNTERS),$(if $(word 4,$(subst :, ,$(entry))),\
  $(word 1,$(subst :, ,$(entry))):$(word 2,$(subst :, ,$(entry)))))
meco_carries = $(MECO_BUILD)/carries.tcl

MECO_MAKE = $(eco_stock) WORK_HOME=$(meco_work) FLOW_OUT=$(meco_build)/flow \
  -o $(meco_results)/1_2_yosys.v -o $(meco_results)/1_2_yosys.sdc

.PHONY: meco meco-synth meco-route

meco: $(MECO_BUILD)/flow/6_final.gds
meco-route: $(MECO_BUILD)/flow/5_route.odb

# Patch a copy of the sources and synthesize it, as the functional ECO stage does
# The netlist is the equivalence check's reference, and no cell of it enters the layout.
meco-synth:
	$(MAKE) --no-print-directory eco-synth ECO_BUILD=$(MECO_BUILD) ECO_PATCH_DIR=$(MECO_PATCH_DIR)

# Redo the stage when its start, script, settings or extraction change
$(meco_carries): $(ROUTED_FLOW)/6_final.v scripts/meco_carries.py scripts/eco_cones.py | $(MACRO_LIBS)
	@mkdir -p $(@D)
	$(FLOW_PYTHON) scripts/meco_carries.py --netlist $(ROUTED_FLOW)/6_final.v --liberty $(eco_liberty) \
	  $(foreach counter,$(meco_carry_counters),--counter $(counter)) --tcl $@.partial > $(MECO_BUILD)/carries.log 2>&1 || \
	  { tail -5 $(MECO_BUILD)/carries.log; exit 1; }
	grep -v 'carry into' $(MECO_BUILD)/carries.log
	mv $@.partial $@

# See the carry finder fail on a netlist whose counter bits 4 and 5 trade names, so that
# the count no longer steps by 0, 1 or 2
.PHONY: meco-carries-bad
meco-carries-bad: | $(MACRO_LIBS)
	mkdir -p build/bad
	sed -e 's/missing_count\[4\]/missing_count[x]/' -e 's/missing_count\[5\]/missing_count[4]/' \
	  -e 's/missing_count\[x\]/missing_count[5]/' $(ROUTED_FLOW)/6_final.v > build/bad/meco_carries.v
	! cmp -s $(ROUTED_FLOW)/6_final.v build/bad/meco_carries.v
	! $(FLOW_PYTHON) scripts/meco_carries.py --netlist build/bad/meco_carries.v --liberty $(eco_liberty) \
	  --counter u_burst_table.missing_count:u_write_reset.running --tcl build/bad/meco_carries.tcl
	@echo "meco-carries-bad: the netlist with two bits traded failed, as it must"

$(MECO_BUILD)/stamps/meco: flow-force $(meco_carries)
	@test -f $(MECO_START) || { echo "meco: no start database $(MECO_START)"; exit 1; }
	$(call flow_stamp,$(MECO_START) $(meco_spef) $(meco_carries) $(flow_dir)/meco.tcl $(flow_dir)/layer_rc.tcl $(flow_dir)/route_layers.tcl,\
	  'counters $(MECO_COUNTERS)' 'threads $(ECO_THREADS)' '$(LAYOUT_VERSION)')

# Rewire the spares and route the changed nets
$(MECO_BUILD)/flow/5_route.odb: $(MECO_BUILD)/stamps/meco
	@echo "meco: saturating counters from spares on $(MECO_START)"
	rm -rf $(meco_work) $(@D)/5_* $(@D)/6_*
	mkdir -p $(meco_results) $(meco_logs) $(meco_reports) $(@D)
	cp $(MECO_START) $(meco_results)/5_meco_start.odb
	cp $(meco_start_sdc) $(meco_results)/5_meco_start.sdc
	$(MECO_MAKE) RUN_SCRIPT=$(abspath $(flow_dir)/meco.tcl) RUN_LOG_NAME_STEM=5_meco \
	  MECO_START_DB=5_meco_start.odb MECO_START_SDC=5_meco_start.sdc MECO_SPEF=$(abspath $(meco_spef)) MECO_CARRIES=$(abspath $(meco_carries)) \
	  MECO_COUNTERS='$(MECO_COUNTERS)' MECO_ROUTE_DB=$(meco_results)/5_route.odb \
	  run > $(meco_build)/flow/5_meco.log 2>&1 || { grep -i 'error' $(meco_build)/flow/5_meco.log | tail -5; \
	  echo "meco: the stage failed, see $(meco_build)/flow/5_meco.log"; exit 1; }
	grep '^meco: ' $(meco_build)/flow/5_meco.log
	cp $(meco_reports)/meco_changes.txt $(MECO_BUILD)/flow/meco_changes.txt
	cp $(meco_results)/5_meco_start.sdc $(meco_results)/5_route.sdc
	cp $(meco_results)/5_route.odb $@

# Final database, routed timing, netlist and GDS, by the stock final step
$(MECO_BUILD)/flow/6_final.gds: $(MECO_BUILD)/flow/5_route.odb $(flow_final)
	@echo "meco: final"
	rm -f $(meco_results)/6_*
	$(MECO_MAKE) do-finish > $(meco_build)/flow/6_final.log 2>&1 || { tail -5 $(meco_build)/flow/6_final.log; exit 1; }
	$(MECO_MAKE) do-gds >> $(meco_build)/flow/6_final.log 2>&1 || { tail -5 $(meco_build)/flow/6_final.log; exit 1; }
	cp $(meco_results)/6_final.def $(meco_results)/6_final.v $(meco_results)/6_final.odb $(MECO_BUILD)/flow/
	cp $(meco_results)/6_final.gds $@
	head -3 $(MECO_BUILD)/flow/6_final.timing.rpt

# Judge the edit on the routed layout's extraction, since the stage's own estimate
# reads the changed nets on their global routes
.PHONY: meco-timing
meco-timing:
	@grep -c '^worst \(setup\|hold\) slack' $(MECO_BUILD)/flow/6_final.timing.rpt | grep -qx 3 || \
	  { echo "meco: no slack lines in $(MECO_BUILD)/flow/6_final.timing.rpt"; exit 1; }
	@awk '/^worst (setup|hold) slack/ { print "meco: routed " $$0; if ($$4 + 0 < 0) missed = 1 } END { exit missed }' \
	  $(MECO_BUILD)/flow/6_final.timing.rpt || { echo "meco: the routed ECO misses timing"; exit 1; }

$(MECO_BUILD)/flow/6_final.def $(MECO_BUILD)/flow/6_final.v: $(MECO_BUILD)/flow/6_final.gds ;
