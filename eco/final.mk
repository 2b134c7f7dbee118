# Final revision RTL and layout

FINAL_BUILD ?= build/final
FINAL_PATCH = eco/final.patch
FINAL_CONFIG = signoff/brume_final.toml
FINAL_ROOT = $(FINAL_BUILD)/root
FINAL_FLOW = $(abspath $(FINAL_BUILD))/flow

.PHONY: final-rtl final-root final-place final-grt final-gds final-route-resume pin-compare

# Patch a copy of the frozen base RTL
# --fuzz=0 turns any fuzzy hunk into a reject, and a reject fails the target and removes the old copy.
# The copy is patched in a folder of its own and replaces $(FINAL_BUILD)/rtl only when they differ. The final
# revision's own checks call this target while its sign-off run reads that folder, which must then stay in place.
final-rtl:
	@mkdir -p $(FINAL_BUILD)
	@stage=$$(mktemp -d $(FINAL_BUILD)/rtl_patch.XXXXXX) || exit 1; \
	echo "final: copying rtl to $$stage"; \
	cp -r rtl $$stage/rtl || { rm -rf $$stage; exit 1; }; \
	echo "final: applying $(FINAL_PATCH)"; \
	if ! patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch -d $$stage < $(FINAL_PATCH); then \
	  rm -rf $$stage $(FINAL_BUILD)/rtl; echo "final: $(FINAL_PATCH) does not apply, $(FINAL_BUILD)/rtl removed"; exit 1; \
	fi; \
	if diff -r -q $$stage/rtl $(FINAL_BUILD)/rtl > /dev/null 2>&1; then \
	  rm -rf $$stage; echo "final: $(FINAL_BUILD)/rtl already holds the patched RTL and is left in place"; \
	else \
	  rm -rf $(FINAL_BUILD)/rtl && mv $$stage/rtl $(FINAL_BUILD)/rtl && rmdir $$stage || exit 1; \
	  echo "final: patched RTL in $(FINAL_BUILD)/rtl"; \
	fi

# Give the flow a root whose rtl is the patched copy
# The flow reads rtl/, flow/, constraints/, scripts/ and signoff/ from its working folder, so the final revision runs the
# base's scripts unchanged from a folder in which only rtl/ differs.
final-root: final-rtl
	@mkdir -p $(FINAL_ROOT)
	@ln -sfn ../rtl $(FINAL_ROOT)/rtl
	@for folder in flow constraints scripts signoff; do ln -sfn $(CURDIR)/$$folder $(FINAL_ROOT)/$$folder; done
	@echo "final: flow root $(FINAL_ROOT)"

# Run the flow on the final revision in the base's outline
# The floorplan copies the outline, rows, macro places and pins from the base's floorplan database, so the two
# revisions can be laid out side by side; the power grid is built by the base's script on that floorplan.
# The final revision's route and ECO stages run at their own thread counts, which their input records hold, whatever
# counts the base is given.
FINAL_ROUTE_THREADS ?= 9
FINAL_ECO_THREADS ?= 14
FINAL_MAKE = $(MAKE) --no-print-directory -C $(FINAL_ROOT) -f $(CURDIR)/flow/flow.mk SHELL=/bin/bash \
	FLOW_BUILD=$(FINAL_FLOW) FLOW_FLOORPLAN_SCRIPT=flow/floorplan_final.tcl FLOW_EAST_DENSITY=90 \
	FLOW_FLOORPLAN_START=$(abspath $(FLOW_FLOORPLAN_ODB)) \
	FLOW_ROUTE_THREADS=$(FINAL_ROUTE_THREADS) FLOW_ECO_THREADS=$(FINAL_ECO_THREADS)

final-place: final-root $(FLOW_FLOORPLAN_ODB)
	$(FINAL_MAKE) flow-place

final-grt: final-root $(FLOW_FLOORPLAN_ODB)
	$(FINAL_MAKE) flow-grt-final

final-gds: final-root $(FLOW_FLOORPLAN_ODB)
	$(FINAL_MAKE) flow-gds

final-route-resume: final-root $(FLOW_FLOORPLAN_ODB)
	$(FINAL_MAKE) flow-route-resume

# Compare the pins of both revisions' layouts
pin-compare: $(FLOW_FINAL_ODB)
	PINS_BASE=$(FLOW_FINAL_ODB) PINS_FINAL=$(FINAL_FLOW)/final.odb \
	  openroad -threads 1 -no_init -no_splash -exit scripts/compare_pins.tcl

# Own checks of the final revision's layout
# The base's checks run on the final revision's database, netlist and GDS; the floorplan check measures the final
# revision as placed.
FINAL_SIGNOFF_SPEF = build/signoff/brume_final/parasitics
FINAL_OWN_CHECKS = final-reset-x final-reset-cross final-last-reset final-check-floorplan final-check-topmetal2 final-scan-shift final-scan-pulse \
	final-pin-watch final-pin-watch-netlist pin-compare final-fault-inject final-fault-inject-netlist

.PHONY: final-check-floorplan final-check-topmetal2 final-scan-shift final-pin-watch-netlist final-fault-inject \
	final-fault-inject-netlist final-reset-x final-scan-pulse final-pin-watch final-mutants

final-check-floorplan: final-root
	$(FINAL_MAKE) check-floorplan CHECK_REVISION=final

final-check-topmetal2:
	$(MAKE) --no-print-directory check-topmetal2 GDS=$(FINAL_FLOW)/final.gds

final-scan-shift:
	$(MAKE) --no-print-directory scan-shift NETLIST=$(FINAL_FLOW)/final.v

final-pin-watch-netlist:
	$(MAKE) --no-print-directory pin-watch-netlist NETLIST=$(FINAL_FLOW)/final.v

# RTL checks of the final revision, on the patched copy
# Each script builds in a folder named after its RTL folder, so the base's builds are kept.
final-reset-x: final-rtl
	tests/xprop/run.sh $(FINAL_BUILD)/rtl

final-scan-pulse: final-rtl
	tests/scanpulse/run.sh $(FINAL_BUILD)/rtl

final-pin-watch: final-rtl
	tests/pinwatch/run.sh $(FINAL_BUILD)/rtl

# Run the final revision's bench with coverage and mutants, as CI does for the base
# Every signoff run empties its output folder first, so this one has its own, apart from the full sign-off's
# parasitics in $(FINAL_SIGNOFF_SPEF). FINAL_MUTANTS_JOBS sets the cores, all of them by default.
FINAL_MUTANTS_OUT ?= build/signoff/final_mutants
FINAL_MUTANTS_JOBS ?=

final-mutants: final-rtl
	signoff run $(FINAL_CONFIG) --only lock,design,bench,coverage,mutants --out $(FINAL_MUTANTS_OUT) \
	  $(if $(FINAL_MUTANTS_JOBS),-j $(FINAL_MUTANTS_JOBS))

# Fault injection on the final RTL and the final revision's routed netlist
# The injections patch their own copy of the RTL, since the sign-off of the final revision reads build/final/rtl
# while the own checks run beside it.
FAULTINJECT_FINAL_BUILD = build/faultinject/final

final-fault-inject:
	$(MAKE) --no-print-directory fault-inject FINAL_BUILD=$(FAULTINJECT_FINAL_BUILD)

final-fault-inject-netlist:
	$(MAKE) --no-print-directory fault-inject-netlist FINAL_BUILD=$(FAULTINJECT_FINAL_BUILD) NETLIST=$(FINAL_FLOW)/final.v
