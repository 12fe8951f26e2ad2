# Formal proofs of the RTL at a peak-share ratio of 0 against 1.1, register by register

ECO_PROOF_DIR  := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
ECO_PROOF_ROOT := $(abspath $(ECO_PROOF_DIR)/../..)

ECO_PROOF_GOLDEN  ?= 36886dc
ECO_PROOF_RTL     ?= $(ECO_PROOF_ROOT)/rtl
ECO_PROOF_SOURCES ?=
ECO_PROOF_BUILD   ?= $(ECO_PROOF_ROOT)/build/eco_proof
ECO_PROOF_UNITS   ?= cfo_peak_search cfo_burst_table cfo_regfile cfo_estimator vologda_cfo
# The golden side carries the east-port fixes of release 1.4.1, the one functional change to
# the proved units since 1.1 besides the peak-share test, so that the proofs compare that test alone.
ECO_PROOF_FIXES   ?= $(ECO_PROOF_ROOT)/tests/eco_proof/east_port_1_1.patch
ECO_PROOF_RUN      = python3 $(ECO_PROOF_ROOT)/tests/eco_proof/run.py --release $(ECO_PROOF_GOLDEN) \
  $(addprefix --golden-patch ,$(ECO_PROOF_FIXES))

.PHONY: eco-proof eco-proof-bad

# Prove each patched unit, and the top, equal to 1.1 with the ratio at 0
# ECO_PROOF_SOURCES names a target that writes the folder first, if any.
eco-proof: $(ECO_PROOF_SOURCES)
	$(ECO_PROOF_RUN) $(addprefix --unit ,$(ECO_PROOF_UNITS)) --build $(ECO_PROOF_BUILD)/proof $(ECO_PROOF_RTL)

# Pass only when the proof fails on a peak search that starts share_low at 1
eco-proof-bad: $(ECO_PROOF_SOURCES)
	$(ECO_PROOF_RUN) --bad --build $(ECO_PROOF_BUILD)/bad $(ECO_PROOF_RTL)
