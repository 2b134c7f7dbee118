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

# Run the bench with coverage and mutants, as CI does
mutants:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants

# Run the early constraint and tap checks on the placed database
early: flow-place
	signoff run $(CONFIG) --early $(FLOW_PLACED_ODB)

# Check that no control output is unknown after reset, in Icarus
reset-x:
	tests/xprop/run.sh

# Run the short test suite of CI, with the final revision's RTL checks beside the base's
test: model-test reset-x final-rtl final-reset-x reset-cross final-reset-cross last-reset final-last-reset mutants \
	final-mutants scan-pulse final-scan-pulse pin-watch final-pin-watch flow-place early check-floorplan

# Build both revisions' layouts and run the project's own checks and every sign-off check
# Each check runs even after another fails, so that one run gives every figure. The own checks run one after
# another beside the sign-off runs, and their log is printed after them. The clock check runs after sign-off, on its
# extraction: beside it, it could only estimate from the global route, which on commit c850072 read 0.407 ns of
# skew at slow where the extraction gave 1.013 ns.
SIGNOFF_OWN_CHECKS = reset-x reset-cross last-reset check-floorplan check-topmetal2 scan-shift scan-pulse pin-watch pin-watch-netlist
SIGNOFF_OWN_LOG = $(FLOW_BUILD)/logs/own_checks.log
SIGNOFF_SPEF = build/signoff/brume/parasitics
# SIGNOFF_ARGS=--record renews runs/signoff.csv, the figures that the record check compares.
SIGNOFF_ARGS ?=
# Cores that the sign-off run may use for its checks side by side
SIGNOFF_JOBS ?= 8
# Revisions that make signoff builds and signs off
SIGNOFF_REVISIONS ?= base final

signoff: $(if $(filter base,$(SIGNOFF_REVISIONS)),flow-gds) $(if $(filter final,$(SIGNOFF_REVISIONS)),final-gds)
	@mkdir -p $(dir $(SIGNOFF_OWN_LOG))
	@status=0; \
	( own=0; \
	  for check in $(if $(filter base,$(SIGNOFF_REVISIONS)),$(SIGNOFF_OWN_CHECKS)) \
	    $(if $(filter final,$(SIGNOFF_REVISIONS)),$(FINAL_OWN_CHECKS)); do \
	    echo "signoff: $$check"; \
	    $(MAKE) --no-print-directory $$check || { echo "signoff: $$check FAILED"; own=1; }; \
	  done; \
	  exit $$own ) > $(SIGNOFF_OWN_LOG) 2>&1 & own_pid=$$!; \
	for revision in $(SIGNOFF_REVISIONS); do \
	  case $$revision in \
	    base) signoff run $(CONFIG) -D flow=$(FLOW_BUILD) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1 ;; \
	    final) signoff run $(FINAL_CONFIG) -D flow=$(FINAL_FLOW) -D base=$(FLOW_BUILD) -j $(SIGNOFF_JOBS) \
	      $(SIGNOFF_ARGS) || status=1 ;; \
	    *) echo "signoff: unknown revision $$revision"; status=1 ;; \
	  esac; \
	done; \
	wait $$own_pid || status=1; \
	for revision in $(SIGNOFF_REVISIONS); do \
	  echo "signoff: check-clock of the $$revision revision" >> $(SIGNOFF_OWN_LOG); \
	  if [ $$revision = base ]; then \
	    args="SPEF_SLOW=$(SIGNOFF_SPEF)/slow_1p08V_125C.spef SPEF_FAST=$(SIGNOFF_SPEF)/fast_1p32V_m40C.spef"; \
	  else \
	    args="ODB=$(FINAL_FLOW)/final.odb CHECK_BUILD=build/clockir_final \
	      SPEF_SLOW=$(FINAL_SIGNOFF_SPEF)/slow_1p08V_125C.spef SPEF_FAST=$(FINAL_SIGNOFF_SPEF)/fast_1p32V_m40C.spef"; \
	  fi; \
	  $(MAKE) --no-print-directory check-clock $$args >> $(SIGNOFF_OWN_LOG) 2>&1 || \
	    { echo "signoff: check-clock of the $$revision revision FAILED" >> $(SIGNOFF_OWN_LOG); status=1; }; \
	done; \
	cat $(SIGNOFF_OWN_LOG); \
	grep '^signoff: ' $(SIGNOFF_OWN_LOG); \
	echo "signoff: own checks and sign-off ended with status $$status"; \
	exit $$status

# Clock tree, TopMetal2 and supply feed points
ODB ?= $(FLOW_BUILD)/final.odb
GDS ?= $(FLOW_BUILD)/final.gds
SPEF_SLOW ?=
SPEF_FAST ?=
CHECK_BUILD ?= build/clockir
CHECK_TIMEOUT ?= 1800
POWER_ODB ?= $(FLOW_PDN_ODB)
POWER_TOML = signoff/power.toml

.PHONY: check-clock check-topmetal2 power-sources

# Check skew, insertion delay and the SRAM clock advance, one corner a session
# Each corner is checked even after the other fails, so that both sets of figures are printed.
check-clock:
	@mkdir -p $(CHECK_BUILD)
	@if [ "$(if $(SPEF_SLOW),1)" != "$(if $(SPEF_FAST),1)" ]; then \
	  echo "check: FAIL give SPEF_SLOW and SPEF_FAST together"; exit 1; \
	fi
	@set -o pipefail; status=0; \
	for corner in slow fast; do \
	  spef=$$([ $$corner = slow ] && echo "$(SPEF_SLOW)" || echo "$(SPEF_FAST)"); \
	  echo "check: clock tree at the $$corner corner"; \
	  FLOW_BUILD=$(FLOW_BUILD) CHECK_ODB=$(ODB) CHECK_CORNER=$$corner CHECK_SPEF=$$spef \
	    timeout $(CHECK_TIMEOUT) openroad -threads 4 -no_init -no_splash -exit scripts/check_clock.tcl 2>&1 \
	    | tee $(CHECK_BUILD)/check_clock_$$corner.log; \
	  result=$$?; \
	  echo "check: clock tree at the $$corner corner ended with exit status $$result"; \
	  [ $$result -eq 0 ] || status=1; \
	done; \
	exit $$status

# Check that nothing lies on TopMetal2
check-topmetal2:
	timeout $(CHECK_TIMEOUT) $(PYTHON_EXE) scripts/check_topmetal2.py $(GDS)

# Write the feed points for the IR drop check from the power grid
power-sources: $(POWER_TOML)

$(POWER_TOML): $(POWER_ODB) scripts/power_sources.tcl
	POWER_ODB=$(POWER_ODB) POWER_TOML=$@ openroad -threads 4 -no_init -no_splash -exit scripts/power_sources.tcl

# Run the scan shift simulation on a netlist with stitched chains
NETLIST ?= $(FLOW_BUILD)/final.v

.PHONY: scan-shift scan-pulse pin-watch pin-watch-netlist

scan-shift:
	tests/scan/run.sh $(NETLIST)

# Run the bench's one-edge test mode check, which the sign-off bench leaves out
scan-pulse:
	tests/scanpulse/run.sh

# Watch the SRAM pins and reset synchronizers in test mode, on the RTL or on NETLIST
# The sign-off bench may not reach inside the design, so these watchers run here.
pin-watch:
	tests/pinwatch/run.sh

pin-watch-netlist:
	tests/pinwatch/run.sh $(NETLIST)
include eco/final.mk
include flow/handoff.mk
include tests/faultinject/faultinject.mk
include tests/resetcross/resetcross.mk
include tests/lastreset/lastreset.mk
