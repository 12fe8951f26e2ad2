# Hand-off views of the routed block

# The views come from the ECO stage's routed database.
HANDOFF_BUILD   ?= build/handoff
HANDOFF_FLOW    ?= $(ROUTED_FLOW)
HANDOFF_THREADS ?= 4
HANDOFF_PYTHON  ?= python3
HANDOFF_STA     ?= sta
# A timing model may show at most 5 ps more slack at a port group than the block's own timing, and at most 10 ps less.
# Less is allowed because the block credits clock reconvergence between a budget's reference register and
# its port registers, which a chip can't see.
HANDOFF_TOLERANCE ?= 5 10

handoff_dir     := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
handoff_script   = $(handoff_dir)/handoff.tcl
handoff_out      = $(HANDOFF_BUILD)/vologda_cfo
handoff_work     = $(HANDOFF_BUILD)/work
handoff_corners := SS TT FF
handoff_modes   := func shift capture
# The routed design's SPEF from the final step, which OpenROAD's extractor writes as sign-off's does
handoff_routed_spef = $(HANDOFF_FLOW)/orfs/results/asap7/vologda_cfo/base/6_final.spef
handoff_models   = $(foreach corner,$(handoff_corners),$(handoff_out)_$(corner).lib)
handoff_spefs    = $(foreach corner,$(handoff_corners),$(handoff_out)_$(corner).spef)
handoff_sdcs     = $(foreach mode,$(handoff_modes),$(handoff_out)_$(mode).sdc)
handoff_views    = $(handoff_out).gds $(handoff_out).v $(handoff_out).lef $(handoff_models) $(handoff_spefs) $(handoff_sdcs)

# Cell Liberty of one corner, in the flow's thresholds and versions, and the macros' run-time views
# The kit also holds a later SIMPLE_RVT_FF, which the flow doesn't read.
handoff_macro_libs = build/macros/fakeregfile_128x64.lib build/macros/fakeregfile_64x64.lib
handoff_libs = $(foreach vt,LVT RVT SLVT,$(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_, \
  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
  SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib)) $(handoff_macro_libs)

# Constraints for the timing models, without set_driving_cell
handoff_model_sdc = $(patsubst constraints/%,$(handoff_work)/constraints/%,$(wildcard constraints/*.sdc))

# Run one step of the hand-off script in its own session
# $(1) is the step, $(2) the log, the rest goes in as variables.
handoff_run = @echo "handoff: $(2)" && mkdir -p $(handoff_work) \
  && env HANDOFF_STEP=$(1) HANDOFF_DB=$(HANDOFF_FLOW)/6_final.odb $(3) \
  $(LAYOUT_BATCH) $(handoff_script) > $(handoff_work)/$(2).log 2>&1 \
  || { tail -20 $(handoff_work)/$(2).log; exit 1; }

$(HANDOFF_BUILD)/%: LAYOUT_THREADS = $(HANDOFF_THREADS)
handoff handoff-pins handoff-models handoff-bad: LAYOUT_THREADS = $(HANDOFF_THREADS)

.PHONY: handoff handoff-views handoff-pins handoff-abstract handoff-sdc handoff-clocks handoff-models handoff-bad

# Build every view and check it
handoff: handoff-pins handoff-abstract handoff-sdc handoff-clocks handoff-models

# Check that each view is there
handoff-views: $(handoff_views)
	@for view in $(handoff_views); do \
	  test -s $$view || { echo "handoff: $$view is missing or empty"; exit 1; }; \
	  echo "handoff: $$view"; \
	done

# Check the pins of the abstract and the timing models against the ports
handoff-pins: handoff-views
	$(call handoff_run,check,check,HANDOFF_LEF=$(handoff_out).lef HANDOFF_LIBS='$(handoff_models)')
	@grep '^handoff:' $(handoff_work)/check.log

# Check the abstract's pin shapes and obstructions against the routed layout
handoff_abstract = $(HANDOFF_PYTHON) $(handoff_dir)/handoff_abstract.py --def $(HANDOFF_FLOW)/6_final.def --lefs $(flow_lefs)
handoff-abstract: handoff-views $(HANDOFF_FLOW)/6_final.def
	$(handoff_abstract) --lef $(handoff_out).lef

# Check that the constraints are plain SDC with reasons, and that a plain timer reads them without a message
# $(1) is the constraints, $(2) the log.
handoff_read = env HANDOFF_STEP=sdc HANDOFF_LIBS='$(call handoff_libs,SS)' HANDOFF_NETLIST=$(handoff_out).v HANDOFF_SDC=$(1) \
  $(HANDOFF_STA) -no_init -no_splash -exit $(handoff_dir)/handoff_sta.tcl > $(2) 2>&1; grep '^sdc:' $(2); grep -q '^sdc: .* reads cleanly' $(2)
handoff-sdc: handoff-views
	$(HANDOFF_PYTHON) $(handoff_dir)/handoff_sdc.py check $(handoff_sdcs)
	$(foreach mode,$(handoff_modes),{ $(call handoff_read,$(handoff_out)_$(mode).sdc,$(handoff_work)/read_$(mode).log); } &&) true

# Check that a plain timer with the kit's Liberty finds a clock edge at every register clock pin in each mode
# $(1) is the mode, $(2) the constraints, $(3) the report and log without their extensions.
handoff_clocks = rm -f $(3).txt $(3).log; env HANDOFF_LIBS='$(call handoff_libs,SS)' HANDOFF_NETLIST=$(handoff_out).v \
  HANDOFF_MODE=$(1) HANDOFF_SDC=$(2) HANDOFF_REPORT=$(3).txt $(HANDOFF_STA) -no_init -no_splash -exit $(handoff_dir)/handoff_clocks.tcl \
  > $(3).log 2>&1; grep '^clocks:' $(3).log; test -s $(3).txt && grep -q '^clocks: $(1): every one of [1-9][0-9]* register clock pins' $(3).log
handoff-clocks: $(addprefix handoff-clocks-,$(handoff_modes))
handoff-clocks-%: handoff-views
	$(call handoff_clocks,$*,$(handoff_out)_$*.sdc,$(handoff_work)/clocks_$*)

# Time each timing model at the chip level and compare it with the block
# $(1) is the corner, $(2) the model, $(3) the log without its extension.
handoff_model = env HANDOFF_STEP=model HANDOFF_CORNER=$(1) HANDOFF_LIBS='$(call handoff_libs,$(1))' HANDOFF_MODEL=$(2) \
  HANDOFF_FIGURES=$(handoff_work)/ports_$(1).txt HANDOFF_WRAPPER=$(3).v HANDOFF_TOLERANCE='$(HANDOFF_TOLERANCE)' \
  $(HANDOFF_STA) -no_init -no_splash -exit $(handoff_dir)/handoff_sta.tcl > $(3).log 2>&1; \
  grep '^model:' $(3).log; grep -q '^model: .* is within' $(3).log
handoff-models: $(addprefix handoff-model-,$(handoff_corners))
handoff-model-%: handoff-views $(handoff_work)/ports_%.txt
	$(call handoff_model,$*,$(handoff_out)_$*.lib,$(handoff_work)/model_$*)

# Time the block's port groups at one corner, flat with its parasitics
.PRECIOUS: $(handoff_work)/ports_%.txt
$(handoff_work)/ports_%.txt: $(HANDOFF_FLOW)/6_final.odb $(handoff_script) $(handoff_out)_%.spef $(wildcard constraints/*.sdc) $(handoff_macro_libs)
	$(call handoff_run,ports,ports_$*,HANDOFF_LIBS='$(call handoff_libs,$*)' HANDOFF_SPEF=$(handoff_out)_$*.spef \
	  HANDOFF_SDC=constraints/vologda_cfo.sdc HANDOFF_OUT=$@)
	@grep '^handoff:' $(handoff_work)/ports_$*.log
	test -s $@

# Copy the layout and the routed netlist
$(handoff_out).gds: $(HANDOFF_FLOW)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(handoff_out).v: $(HANDOFF_FLOW)/6_final.v
	mkdir -p $(@D)
	cp $< $@

# Write the abstract
$(handoff_out).lef: $(HANDOFF_FLOW)/6_final.odb $(handoff_script)
	$(call handoff_run,abstract,abstract,HANDOFF_LEF=$@)

# Strip the input drivers from a copy of the constraints
# A driving cell on a clock port can enter every arc of a timing model.
# $(1) is the constraints, $(2) the copy.
handoff_strip = sed '/^[[:space:]]*set_driving_cell/d' $(1) > $(2) \
  && { ! grep -n set_driving_cell $(2) || { echo "handoff: $(2) still sets a driving cell"; false; }; }
$(handoff_work)/constraints/%.sdc: constraints/%.sdc
	mkdir -p $(@D)
	$(call handoff_strip,$<,$@)

# Take the routed SPEF and write the timing model of one corner
# The copied SPEF keeps the time of its source, so it is dated anew, or every call would redo the corner.
$(handoff_out)_%.lib $(handoff_out)_%.spef: $(HANDOFF_FLOW)/6_final.odb $(handoff_routed_spef) $(handoff_script) $(handoff_model_sdc) $(handoff_macro_libs)
	$(call handoff_run,corner,corner_$*,HANDOFF_LIBS='$(call handoff_libs,$*)' HANDOFF_ROUTED_SPEF=$(handoff_routed_spef) \
	  HANDOFF_SDC=$(handoff_work)/constraints/vologda_cfo.sdc HANDOFF_LIBRARY=vologda_cfo_$* \
	  HANDOFF_LIB=$(handoff_out)_$*.lib HANDOFF_SPEF=$(handoff_out)_$*.spef)
	touch $(handoff_out)_$*.spef

# Write one mode's constraints as the slow corner reads them, with the reason of each exception
$(handoff_out)_%.sdc: $(HANDOFF_FLOW)/6_final.odb $(handoff_script) $(handoff_dir)/handoff_gates.tcl $(handoff_dir)/handoff_sdc.py \
  $(wildcard constraints/*.sdc) $(handoff_out)_SS.spef
	$(call handoff_run,mode,mode_$*,HANDOFF_LIBS='$(call handoff_libs,SS)' HANDOFF_SPEF=$(handoff_out)_SS.spef \
	  HANDOFF_SDC=constraints/vologda_cfo.sdc HANDOFF_MODE=$* HANDOFF_OUT=$(handoff_work)/mode_$*.sdc \
	  HANDOFF_SOURCES=$(handoff_work)/mode_$*.sources)
	$(HANDOFF_PYTHON) $(handoff_dir)/handoff_sdc.py reasons --mode $* --sources $(handoff_work)/mode_$*.sources \
	  $(handoff_work)/mode_$*.sdc $@

# See each check fail on a bad input
handoff_bad = $(HANDOFF_BUILD)/bad
handoff-bad: handoff-views $(handoff_work)/ports_FF.txt
	mkdir -p $(handoff_bad) $(handoff_work)

	# Remove the pin adc_start from a copy of the abstract
	sed '/^  PIN adc_start$$/,/^  END adc_start$$/d' $(handoff_out).lef > $(handoff_bad)/no_adc_start.lef
	! cmp -s $(handoff_out).lef $(handoff_bad)/no_adc_start.lef
	! env HANDOFF_STEP=check HANDOFF_DB=$(HANDOFF_FLOW)/6_final.odb HANDOFF_LEF=$(handoff_bad)/no_adc_start.lef \
	  HANDOFF_LIBS='$(handoff_models)' $(LAYOUT_BATCH) $(handoff_script) > $(handoff_work)/check_bad.log 2>&1
	grep 'adc_start is missing from $(handoff_bad)/no_adc_start.lef' $(handoff_work)/check_bad.log

	# Move one pin, put another on M3 and drop the obstruction on M7 in a copy of the abstract
	sed -e '/^  PIN adc_start$$/,/^  END adc_start$$/s/RECT .*/RECT  0 0 0.084 0.024 ;/' \
	  -e '/^  PIN dsp_valid$$/,/^  END dsp_valid$$/s/LAYER M4/LAYER M3/' \
	  -e '/^  OBS$$/,/^  END$$/{/LAYER M7 ;/,+1d}' $(handoff_out).lef > $(handoff_bad)/moved.lef
	! $(handoff_abstract) --lef $(handoff_bad)/moved.lef > $(handoff_work)/abstract_bad.log
	cat $(handoff_work)/abstract_bad.log
	grep -q '^abstract: pin adc_start has ' $(handoff_work)/abstract_bad.log
	grep -q '^abstract: pin dsp_valid has .*M3' $(handoff_work)/abstract_bad.log
	grep -q '^abstract: M7 is used over .* but the abstract does not cover it' $(handoff_work)/abstract_bad.log

	# Drop the reason above the first false path and source the sign-off helper in a copy of the func constraints
	awk '!done && /^set_false_path/ { sub(/.*/, "", previous); done = 1 } NR > 1 { print previous } { previous = $$0 } END { print previous }' \
	  $(handoff_out)_func.sdc > $(handoff_bad)/no_reason.sdc
	echo 'source /opt/signoff/sdc.tcl' >> $(handoff_bad)/no_reason.sdc
	! $(HANDOFF_PYTHON) $(handoff_dir)/handoff_sdc.py check $(handoff_bad)/no_reason.sdc > $(handoff_work)/sdc_bad.log
	cat $(handoff_work)/sdc_bad.log
	grep -q 'no reason in a comment above it: set_false_path' $(handoff_work)/sdc_bad.log
	grep -q 'source is no SDC command' $(handoff_work)/sdc_bad.log

	# Blank the reason of one crossing's hold false path in a copy of the constraints
	rm -rf $(handoff_bad)/constraints
	cp -r constraints $(handoff_bad)/constraints
	sed -i 's/^ *# Check no hold from clk_adc to clk_dsp.*//' $(handoff_bad)/constraints/crossings.sdc
	! cmp -s constraints/crossings.sdc $(handoff_bad)/constraints/crossings.sdc
	sed 's|$(abspath constraints)/|$(abspath $(handoff_bad)/constraints)/|' $(handoff_work)/mode_func.sources > $(handoff_bad)/mode_func.sources
	! $(HANDOFF_PYTHON) $(handoff_dir)/handoff_sdc.py reasons --mode func --sources $(handoff_bad)/mode_func.sources \
	  $(handoff_work)/mode_func.sdc $(handoff_bad)/no_reason_func.sdc > $(handoff_work)/reasons_bad.log
	cat $(handoff_work)/reasons_bad.log
	grep -q 'crossings.sdc:[0-9]* gives no reason' $(handoff_work)/reasons_bad.log

	# Name a port that the block lacks in a copy of the func constraints
	cp $(handoff_out)_func.sdc $(handoff_bad)/unknown_port.sdc
	printf '# Bad input\nset_false_path -from [get_ports no_such_port]\n' >> $(handoff_bad)/unknown_port.sdc
	! { $(call handoff_read,$(handoff_bad)/unknown_port.sdc,$(handoff_work)/read_bad.log); }
	grep -q "^sdc: Warning.*no_such_port" $(handoff_work)/read_bad.log

	# Hold test_mode low at the port in a copy of the func constraints, as release 1.0 did
	cp $(handoff_out)_func.sdc $(handoff_bad)/test_mode_held.sdc
	printf '# Bad input\nset_case_analysis 0 [get_ports {test_mode}]\n' >> $(handoff_bad)/test_mode_held.sdc
	! { $(call handoff_clocks,func,$(handoff_bad)/test_mode_held.sdc,$(handoff_work)/clocks_bad_func); }
	grep -q '^clocks: FAIL, func: [1-9][0-9]* of [1-9][0-9]* register clock pins get no clock edge' $(handoff_work)/clocks_bad_func.log

	# Hold scan_en high at the port in a copy of the shift constraints, which holds every test enable of the clock gates
	cp $(handoff_out)_shift.sdc $(handoff_bad)/scan_en_held.sdc
	printf '# Bad input\nset_case_analysis 1 [get_ports {scan_en}]\n' >> $(handoff_bad)/scan_en_held.sdc
	! { $(call handoff_clocks,shift,$(handoff_bad)/scan_en_held.sdc,$(handoff_work)/clocks_bad_shift); }
	grep -q '^clocks: FAIL, shift: [1-9][0-9]* of [1-9][0-9]* register clock pins get no clock edge' $(handoff_work)/clocks_bad_shift.log

	# Add a line that is no command to a copy of the capture constraints
	cp $(handoff_out)_capture.sdc $(handoff_bad)/no_command.sdc
	printf '# Bad input\nno_such_command\n' >> $(handoff_bad)/no_command.sdc
	! { $(call handoff_clocks,capture,$(handoff_bad)/no_command.sdc,$(handoff_work)/clocks_bad_read); }
	grep -q '^clocks: FAIL, .* does not read' $(handoff_work)/clocks_bad_read.log

	# Set the input drivers inside a condition in a copy of the port constraints
	sed 's/^set_driving_cell .*/if {1} { & }/' constraints/ports.sdc > $(handoff_bad)/driven_ports.sdc
	! cmp -s constraints/ports.sdc $(handoff_bad)/driven_ports.sdc
	! { $(call handoff_strip,$(handoff_bad)/driven_ports.sdc,$(handoff_bad)/stripped_ports.sdc); } > $(handoff_work)/strip_bad.log
	cat $(handoff_work)/strip_bad.log
	grep -q 'stripped_ports.sdc still sets a driving cell' $(handoff_work)/strip_bad.log

	# Compare the block at FF with the model of SS
	! { $(call handoff_model,FF,$(handoff_out)_SS.lib,$(handoff_work)/model_bad); }
	grep -q '^model: FAIL' $(handoff_work)/model_bad.log
	@echo "handoff: every check failed on its bad input, as it must"
