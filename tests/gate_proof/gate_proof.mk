# Formal proofs of the clk_dsp clock gates against release 1.3, cycle by cycle

GATE_PROOF_DIR  := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
GATE_PROOF_ROOT := $(abspath $(GATE_PROOF_DIR)/../..)

GATE_PROOF_GOLDEN ?= c44d01e
GATE_PROOF_RTL    ?= $(GATE_PROOF_ROOT)/rtl
GATE_PROOF_BUILD  ?= $(GATE_PROOF_ROOT)/build/gate_proof
GATE_PROOF_UNITS  ?= cfo_phasor cfo_derotator
# The golden side carries the east-port fix of release 1.4.1, the one functional change to
# these units since 1.3, so that the proofs compare the clock gates alone.
GATE_PROOF_FIXES  ?= $(GATE_PROOF_ROOT)/tests/gate_proof/east_port_1_3.patch
GATE_PROOF_RUN     = python3 $(GATE_PROOF_ROOT)/tests/gate_proof/run.py --release $(GATE_PROOF_GOLDEN) --rtl $(GATE_PROOF_RTL) \
  $(addprefix --golden-patch ,$(GATE_PROOF_FIXES))

.PHONY: gate-proof gate-proof-bad

# Prove each gated unit equal to 1.3 in every output and register from one reset
gate-proof:
	$(GATE_PROOF_RUN) $(addprefix --unit ,$(GATE_PROOF_UNITS)) --build $(GATE_PROOF_BUILD)/proof

# Pass only when the proofs fail on a phasor gate opened at the start word itself,
# and on a derotator gate that closes one stage early
gate-proof-bad:
	$(GATE_PROOF_RUN) $(addprefix --unit ,$(GATE_PROOF_UNITS)) --bad --build $(GATE_PROOF_BUILD)/bad
