# Brume-CFG build

SHELL := /bin/bash
CONFIG := signoff/brume.toml

.PHONY: all test bench mutants early reset-x signoff

all: flow-place

include model/model.mk
include flow/flow.mk

# Run the sign-off bench and the design checks
bench:
	signoff run $(CONFIG) --only lock,design,bench

# Run the bench with mutants, as CI does
mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants

# Run the early constraint and tap checks on the placed database
early: flow-place
	signoff run $(CONFIG) --early $(FLOW_PLACED_ODB)

# Check that no control output is unknown after reset, in Icarus
reset-x:
	tests/xprop/run.sh

# Run the short test suite of CI
test: model-test reset-x mutants flow-place early check-floorplan

# Run every sign-off check on what the flow has built so far
signoff: flow-place reset-x
	signoff run $(CONFIG)
