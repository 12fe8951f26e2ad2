# Formal proofs of the release RTL against 1.0, register by register

RELEASE_DIR  := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
RELEASE_ROOT := $(abspath $(RELEASE_DIR)/../..)

RELEASE_GOLDEN ?= c8cb92a
RELEASE_BUILD  ?= $(RELEASE_ROOT)/build/release_proof
RELEASE_UNITS  ?= cfo_side_ring cfo_burst_table cfo_ingress
RELEASE_RUN     = python3 $(RELEASE_ROOT)/tests/release/run.py --release $(RELEASE_GOLDEN)
RELEASE_TOP     = python3 $(RELEASE_ROOT)/tests/release/top_proof.py --release $(RELEASE_GOLDEN)

.PHONY: release-proof release-proof-bad

# Prove every output and every register pair of each changed unit equal to 1.0
# The top is then proved with those units cut out, so it runs only after they pass.
release-proof:
	$(RELEASE_RUN) $(addprefix --unit ,$(RELEASE_UNITS)) --build $(RELEASE_BUILD)/proof
	$(RELEASE_TOP) --build $(RELEASE_BUILD)/top

# Pass only when the proofs fail on a side ring whose word 5 flags load on word 4,
# and on a top that gives the burst table test_mode for scan_en
release-proof-bad:
	$(RELEASE_RUN) --bad --build $(RELEASE_BUILD)/bad
	$(RELEASE_TOP) --bad --build $(RELEASE_BUILD)/top_bad
