# ============================================================================
# Makefile
# Model, simulation, flow and sign-off targets
# ============================================================================

SHELL := /bin/bash
.DEFAULT_GOAL := help

help:
	@echo "targets: model cases sim synth place signoff"

include model/model.mk
include murphi/murphi.mk
include tb/sim.mk
include flow/flow.mk
include scripts/checks.mk
