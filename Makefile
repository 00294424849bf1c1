# BCHD build
# Each area keeps its rules in mk/; results go to build/.

SHELL := /bin/bash
.DEFAULT_GOAL := help
BUILD := build
PYTHON ?= python3
THREADS ?= 4
export TMPDIR := /tmp

# build/ is a link to a folder outside the checkout, so that run-time copies of kit files never sit inside it.
# A missing build/ always gets a new, empty folder, so a clean checkout never reuses an earlier build.
BUILD_ROOT ?= /var/cache/bchd-build
ifeq ($(wildcard $(BUILD)),)
$(shell mkdir -p $(BUILD_ROOT) && ln -sfn $$(mktemp -d $(BUILD_ROOT)/build.XXXXXX) $(BUILD))
endif

# The ECO's rules name the others' files and settings, so they come last
include $(filter-out mk/eco.mk,$(wildcard mk/*.mk)) mk/eco.mk

help:
	@echo "targets: test model-test cases model kit kit-test synth place final engine-views check-floorplan bench-engine bench-top early function coverage xcheck signoff handoff checks checks-selftest scan-sim scan-sim-selftest"
.PHONY: help
