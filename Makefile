# BCHD build
# Each area keeps its rules in mk/; results go to build/.

SHELL := /bin/bash
.DEFAULT_GOAL := help
BUILD := build
PYTHON ?= python3
THREADS ?= 4
export TMPDIR := /tmp

include $(wildcard mk/*.mk)

help:
	@echo "targets: test cases model-test model kit synth place early check-floorplan signoff"
.PHONY: help
