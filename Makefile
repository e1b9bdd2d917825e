# ============================================================================
# Makefile
# Model, simulation, flow and sign-off targets
# ============================================================================

SHELL := /bin/bash
.DEFAULT_GOAL := help

help:
	@echo "targets: test model model-test cases sim hazard-coverage xcheck synth place place-check checks scan-flush"

# Test command of the README and of CI
test: model-test sim hazard-coverage xcheck
	python3 model/make_cases.py --check

.PHONY: help test

include model/model.mk
include murphi/murphi.mk
include tb/sim.mk
include flow/flow.mk
include scripts/checks.mk
