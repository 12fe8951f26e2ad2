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
