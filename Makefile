# Henan-RX build: make LEVEL-STAGE (ldpc_dec-place), make ci

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := ci

BUILD ?= build
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

LEVELS := ldpc_dec henan_rx
include $(foreach level,$(LEVELS),flow/levels/$(level).mk)
include flow/flow.mk
include checks/checks.mk
include flow/handoff.mk
include flow/reports.mk
include flow/antenna_lef.mk
include flow/exceptions.mk

# CI: the partition through placement, then the floorplan checks
.PHONY: ci-flow
ci-flow: ldpc_dec-check ldpc_dec-check-reject

# CI, as .ci/run calls it: model tests, both benches with their mutants and
# coverage, the
# partition through placement with its floorplan checks, early sign-off of
# both levels and the project's own checks that need no layout
SIGNOFF ?= signoff
CI_OUT := $(BUILD)/ci

.PHONY: ci ci-model ci-function ci-early ci-checks
ci: ci-model ci-function ci-flow ci-early ci-checks

ci-model:
	python3 -m pytest -q model/tests

ci-function:
	$(SIGNOFF) run signoff/ldpc_dec.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/ldpc_dec-function -j 12
	$(SIGNOFF) run signoff/henan_rx.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/henan_rx-function -j 12

ci-early: ldpc_dec-place henan_rx-synth
	$(SIGNOFF) run signoff/ldpc_dec.toml --early $(BUILD)/ldpc_dec/place/ldpc_dec.odb --out $(CI_OUT)/ldpc_dec-early
	$(SIGNOFF) run signoff/henan_rx.toml --early $(BUILD)/henan_rx/synth/henan_rx.v --out $(CI_OUT)/henan_rx-early

ci-checks: check-xstate check-xstate-reject check-gated-flops check-gated-flops-reject check-lanes check-lanes-reject

# Sign-off from a clean checkout: every level to GDS, the partition's
# hand-off views, the command at each level, then the project's own checks
# on the routed design. It takes hours and runs outside CI; run it with -k
# so that a miss at one level does not hide the others.
# SIGNOFF_ARGS=--record renews runs/signoff.csv from the whole runs, as a
# rebuilt layout moves its figures beyond the record check's 2%.
SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_ARGS ?=
.PHONY: signoff signoff-ldpc_dec signoff-henan_rx
signoff: signoff-ldpc_dec signoff-henan_rx
	$(MAKE) checks checks-reject

signoff-ldpc_dec: ldpc_dec-handoff
	$(SIGNOFF) run signoff/ldpc_dec.toml -j $(THREADS) $(SIGNOFF_ARGS)

# The top is built on the partition's final views, so they come first.
signoff-henan_rx: ldpc_dec-handoff
	$(MAKE) henan_rx-gds
	$(SIGNOFF) run signoff/henan_rx.toml -j $(THREADS) $(SIGNOFF_ARGS)
