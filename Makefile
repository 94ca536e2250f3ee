# Bishkek-Dslash

SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD ?= build
NUM_TILES ?= 16
THREADS ?= 8

include tools/tools.mk
include $(sort $(wildcard mk/*.mk))

.PHONY: help
help:
	@echo "make test       the CI checks (see README)"
	@echo "make cases      regenerate the test cases from the reference model"
	@echo "make sim        run the testbench"
	@echo "make signoff    rebuild every level to GDS and run the sign-off"
