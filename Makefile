SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export TMPDIR := /tmp
THREADS ?= 8
BUILD := build

# The files are read in name order, and a rule reads the variables of the files before it:
# mk/pnr_handoff.mk comes after mk/pnr.mk.
include $(sort $(wildcard mk/*.mk))

.PHONY: help
help:
	@echo "make check         the CI checks (README, Testing)"
	@echo "make model         protocol models (Murphi)"
	@echo "make place-slice   slice through detailed placement"
	@echo "make place-top     top through detailed placement"
