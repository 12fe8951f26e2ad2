# Equivalence of the placed netlist with the RTL

FLOW_BUILD       ?= build/flow
EQUIV_BUILD      ?= build/equiv
EQUIV_DATABASE   ?= $(FLOW_BUILD)/3_place.odb
EQUIV_NETLIST    ?= $(EQUIV_BUILD)/place/vologda_cfo.v
EQUIV_STAGES     ?= $(FLOW_BUILD)/synth/stages
EQUIV_RTL        ?= $(FLOW_RTL)
EQUIV_POINTS     ?= $(FFT_POINTS)
EQUIV_THREADS    ?= 4
EQUIV_WALL       ?= 1800
EQUIV_BAD_PREFIX ?= u_derotator.g_lane[
EQUIV_PYTHON     ?= python3

equiv_dir  := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
equiv_exes  = --synth-exe $(or $(SYNTH_EXE),gatesyn) --equiv-exe $(or $(EQUIV_EXE),eqcheck)
equiv_layout = $(or $(LAYOUT_EXE),laypnr) -exit -no_splash -no_init -threads $(EQUIV_THREADS)
EQUIV_RUN   = $(EQUIV_PYTHON) $(equiv_dir)/equiv.py --design design.json \
  $(if $(strip $(EQUIV_POINTS)),--points $(EQUIV_POINTS)) --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL) $(equiv_exes) \
  --stages $(EQUIV_STAGES) $(if $(strip $(EQUIV_RTL)),--rtl $(EQUIV_RTL))

.PHONY: equiv equiv-bad

# Write the placed database out as a netlist
$(EQUIV_BUILD)/place/vologda_cfo.v: $(EQUIV_DATABASE)
	@echo "equiv: writing $< as $@"
	mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog %s\n' $(abspath $<) $(abspath $@).partial > $(@D)/write_netlist.tcl
	$(equiv_layout) $(@D)/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 || { tail -20 $(@D)/write_netlist.log; exit 1; }
	mv $@.partial $@

# Prove the netlist equal to the RTL
equiv: $(EQUIV_NETLIST)
	$(EQUIV_RUN) --netlist $(EQUIV_NETLIST) --work $(EQUIV_BUILD)/check

# Show that a netlist with one gate changed fails
# An AND2 of the derotator's datapath becomes an OR2, and only a difference found (exit 1) passes.
equiv-bad: $(EQUIV_NETLIST)
	$(EQUIV_RUN) --netlist $(EQUIV_NETLIST) --work $(EQUIV_BUILD)/bad --mutate '$(EQUIV_BAD_PREFIX)'

# Unit equivalence of refinement mutants with the RTL
# Each mutant is patched into a copy by tests/mutants/refine_NUMBER.patch and synthesized alone.
EQUIV_REFINE_MUTANTS ?= 94 103
EQUIV_REFINE_MODE    ?= reset
EQUIV_REFINE_WALL    ?= 300
EQUIV_REFINE_THREADS ?= 4
equiv_refine = $(EQUIV_PYTHON) $(equiv_dir)/equiv_refine.py --points $(or $(EQUIV_POINTS),64) \
  --threads $(EQUIV_REFINE_THREADS) --wall $(EQUIV_REFINE_WALL) $(equiv_exes)

.PHONY: equiv-refine equiv-refine-bad

equiv-refine:
	status=0; for mutant in $(EQUIV_REFINE_MUTANTS); do \
	  $(equiv_refine) --mutant $$mutant --mode $(EQUIV_REFINE_MODE) --work $(EQUIV_BUILD)/refine/$$mutant || status=1; \
	done; exit $$status

# Pass only when mutant 105, which changes ram_read_enable_b, is found to differ
equiv-refine-bad:
	$(equiv_refine) --mutant 105 --expect-difference --work $(EQUIV_BUILD)/refine/bad

# Equivalence of the working tree's RTL with release 1.0, unit by unit
# The golden RTL is read from git; each unit is synthesized alone, the top by synth.tcl.
EQUIV_RELEASE_GOLDEN    ?= c8cb92a
EQUIV_RELEASE_UNITS     ?= cfo_side_ring cfo_burst_table cfo_ingress cfo_derotator cfo_read_align cfo_phasor vologda_cfo
EQUIV_RELEASE_REGISTERS ?= free
EQUIV_RELEASE_THREADS   ?= 4
EQUIV_RELEASE_WALL      ?= 1800
equiv_release = $(EQUIV_PYTHON) $(equiv_dir)/equiv_release.py --release $(EQUIV_RELEASE_GOLDEN) \
  --threads $(EQUIV_RELEASE_THREADS) --wall $(EQUIV_RELEASE_WALL) $(equiv_exes)

.PHONY: equiv-release equiv-release-bad

equiv-release:
	$(equiv_release) $(addprefix --unit ,$(EQUIV_RELEASE_UNITS)) --registers $(EQUIV_RELEASE_REGISTERS) \
	  --work $(EQUIV_BUILD)/release

# Pass only when a side ring whose word 5 flags load on word 4 is found to differ
equiv-release-bad:
	$(equiv_release) --bad --work $(EQUIV_BUILD)/release_bad
