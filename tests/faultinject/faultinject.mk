# Fault-injection simulation of the final revision

FINAL_BUILD ?= build/final
FAULTINJECT_BUILD ?= build/faultinject
FAULTINJECT_BAD_PATCH = tests/faultinject/disable_tag_pair.patch

.PHONY: fault-inject fault-inject-netlist fault-inject-bad

# Inject upsets and stuck nets into the final RTL, then watch the main runs for a check
fault-inject: final-rtl
	FINAL_BUILD=$(FINAL_BUILD) FAULTINJECT_BUILD=$(FAULTINJECT_BUILD)/rtl_run tests/faultinject/run.sh

# Do the same on a netlist of the final revision
# The Makefile's own NETLIST default is the base revision's netlist, so the final revision's routed netlist is taken
# unless NETLIST is given on the command line or in the environment.
FAULTINJECT_NETLIST = $(if $(filter command line environment,$(origin NETLIST)),$(NETLIST),$(FINAL_FLOW)/final.v)

fault-inject-netlist: final-rtl
	FINAL_BUILD=$(FINAL_BUILD) FAULTINJECT_BUILD=$(FAULTINJECT_BUILD)/netlist_run tests/faultinject/run.sh \
	  $(FAULTINJECT_NETLIST)

# Run on the final RTL with the tag pair check turned off
# The run must fail with escapes in the tag operands, so this target succeeds only when it does.
fault-inject-bad: final-rtl
	@mkdir -p $(FAULTINJECT_BUILD)
	@set -o pipefail; \
	FINAL_BUILD=$(FINAL_BUILD) FAULTINJECT_BUILD=$(FAULTINJECT_BUILD)/bad_run FAULTINJECT_PATCH=$(FAULTINJECT_BAD_PATCH) \
	  tests/faultinject/run.sh | tee $(FAULTINJECT_BUILD)/bad_run.log; \
	status=$$?; \
	if [ $$status -eq 0 ]; then echo "faultinject: the run with $(FAULTINJECT_BAD_PATCH) passed, it must fail"; exit 1; fi; \
	grep -q "^faultinject: ESCAPE tag " $(FAULTINJECT_BUILD)/bad_run.log || \
	  { echo "faultinject: the run with $(FAULTINJECT_BAD_PATCH) failed without escapes in the tag operands"; exit 1; }; \
	echo "faultinject: the run with $(FAULTINJECT_BAD_PATCH) failed with escapes, as it must"
