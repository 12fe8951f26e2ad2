# Proofs that refinement mutants change no output

MUTANTS_DIR  := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MUTANTS_ROOT := $(abspath $(MUTANTS_DIR)/../..)

MUTANTS_BUILD ?= $(MUTANTS_ROOT)/build/refine_mutants
MUTANTS_RUN    = python3 $(MUTANTS_ROOT)/tests/mutants/run.py

.PHONY: refine-mutants refine-mutants-bad

# Prove the surviving mutants 94 and 103 equal to the RTL at every output
refine-mutants:
	$(MUTANTS_RUN) --mutant 94 --mutant 103 --build $(MUTANTS_BUILD)/proof

# Pass only when the proof fails on mutant 105, which changes ram_read_enable_b
refine-mutants-bad:
	$(MUTANTS_RUN) --mutant 105 --expect fail --build $(MUTANTS_BUILD)/bad

# Side-ring mutants that the top-level bench cannot reach
# Each loads one flag of one word when another word of its group is written. The
# datapath unit bench's single writes must fail on each.
RING_MUTANTS ?= ring_valid_106 ring_start_56
.PHONY: ring-mutants
ring-mutants:
	for mutant in $(RING_MUTANTS); do \
	  rm -rf $(MUTANTS_BUILD)/ring/$$mutant && mkdir -p $(MUTANTS_BUILD)/ring/$$mutant && \
	  cp -r $(MUTANTS_ROOT)/rtl $(MUTANTS_BUILD)/ring/$$mutant/rtl && \
	  (cd $(MUTANTS_BUILD)/ring/$$mutant && patch -s -p1 < $(MUTANTS_ROOT)/tests/mutants/$$mutant.patch) || exit 1; \
	  echo "ring-mutants: $$mutant"; \
	  if python3 $(MUTANTS_ROOT)/tests/unit/datapath/run.py tb_side_ring --rtl $(MUTANTS_BUILD)/ring/$$mutant/rtl \
	       --build $(MUTANTS_BUILD)/ring/$$mutant/build > $(MUTANTS_BUILD)/ring/$$mutant/run.log 2>&1; then \
	    echo "ring-mutants: $$mutant passed the unit bench, which must fail on it"; exit 1; \
	  fi; \
	  grep -q 'single writes: address' $(MUTANTS_BUILD)/ring/$$mutant/run.log || \
	    { echo "ring-mutants: $$mutant failed for another reason"; tail -5 $(MUTANTS_BUILD)/ring/$$mutant/run.log; exit 1; }; \
	  grep -m1 'single writes: address' $(MUTANTS_BUILD)/ring/$$mutant/run.log; \
	done
	@echo "ring-mutants: the unit bench caught every ring mutant"
