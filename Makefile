# Brume-CFG build

SHELL := /bin/bash
CONFIG := signoff/brume.toml

.PHONY: all test bench mutants early check-floorplan signoff model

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

# Run the short test suite of CI
test: model-test mutants flow-place early check-floorplan
