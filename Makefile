# Henan-RX build: make LEVEL-STAGE (ldpc_dec-place), make ci-flow

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := ci-flow

BUILD ?= build
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

LEVELS := ldpc_dec henan_rx
include $(foreach level,$(LEVELS),flow/levels/$(level).mk)
include flow/flow.mk

# CI: the partition through placement, then the floorplan checks
.PHONY: ci-flow
ci-flow: ldpc_dec-check ldpc_dec-check-reject
