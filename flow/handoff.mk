# Brume-CFG hand-off views

HANDOFF_BUILD ?= build/handoff
HANDOFF_REVISIONS = base final
HANDOFF_FLOW_base ?= $(FLOW_BUILD)
HANDOFF_FLOW_final ?= build/final/flow
HANDOFF_MODES = func shift
HANDOFF_OPENROAD = openroad -threads 2 -no_init -no_splash -exit
HANDOFF_STA = sta -threads 2 -no_init -no_splash -exit
HANDOFF_PIN_ODB ?= $(FLOW_BUILD)/final.odb

.PHONY: handoff handoff-pins $(addprefix handoff-,$(HANDOFF_REVISIONS)) \
	$(addprefix handoff-check-,$(HANDOFF_REVISIONS))

handoff: $(addprefix handoff-,$(HANDOFF_REVISIONS))

# Run one step of the views script with its log and time
define handoff_run
	@set -o pipefail; start=$$(date +%s); \
	FLOW_BUILD=$(HANDOFF_FLOW_$(1)) HANDOFF_DIR=$(HANDOFF_BUILD)/$(1) HANDOFF_REVISION=$(1) HANDOFF_STEP=$(2) \
	  $(HANDOFF_OPENROAD) flow/handoff.tcl 2>&1 | tee $(HANDOFF_BUILD)/$(1)/logs/$(2).log; status=$$?; \
	echo "handoff: $(1) $(2) took $$(( $$(date +%s) - start )) s, exit status $$status"; \
	exit $$status
endef

# Check one revision's views, and its timing models in OpenSTA
define handoff_check
	@mkdir -p $(HANDOFF_BUILD)/$(1)/logs
	@set -o pipefail; HANDOFF_DIR=$(HANDOFF_BUILD)/$(1) HANDOFF_REVISION=$(1) HANDOFF_STEP=views HANDOFF_MODEL_CORNER=slow \
	  $(HANDOFF_STA) scripts/check_handoff.tcl 2>&1 | tee $(HANDOFF_BUILD)/$(1)/logs/check_views_slow.log
	@set -o pipefail; HANDOFF_DIR=$(HANDOFF_BUILD)/$(1) HANDOFF_REVISION=$(1) HANDOFF_STEP=views HANDOFF_MODEL_CORNER=fast \
	  $(HANDOFF_STA) scripts/check_handoff.tcl 2>&1 | tee $(HANDOFF_BUILD)/$(1)/logs/check_views_fast.log
	@set -o pipefail; HANDOFF_DIR=$(HANDOFF_BUILD)/$(1) HANDOFF_REVISION=$(1) HANDOFF_STEP=netlist \
	  $(HANDOFF_STA) scripts/check_handoff.tcl 2>&1 | tee $(HANDOFF_BUILD)/$(1)/logs/check_netlist.log
endef

# Write one revision's views from its routed layout
$(addprefix handoff-,$(HANDOFF_REVISIONS)): handoff-%:
	@echo "handoff: $* revision from $(HANDOFF_FLOW_$*) into $(HANDOFF_BUILD)/$*"
	@for file in $(HANDOFF_FLOW_$*)/final.odb $(HANDOFF_FLOW_$*)/final.gds $(foreach mode,$(HANDOFF_MODES),constraints/brume_$(mode).sdc); do \
	  [ -s $$file ] || { echo "handoff: FAIL missing or empty input $$file"; exit 1; }; \
	done
	@rm -rf $(HANDOFF_BUILD)/$*
	@mkdir -p $(HANDOFF_BUILD)/$*/logs
	@cp $(HANDOFF_FLOW_$*)/final.gds $(HANDOFF_BUILD)/$*/brume.gds
	@echo "handoff: copied $(HANDOFF_FLOW_$*)/final.gds"
	@for mode in $(HANDOFF_MODES); do \
	  cp constraints/brume_$$mode.sdc $(HANDOFF_BUILD)/$*/brume_$${mode}_source.sdc || exit 1; \
	  echo "handoff: copied constraints/brume_$$mode.sdc"; \
	done
	$(call handoff_run,$*,physical)
	$(call handoff_run,$*,func)
	$(call handoff_run,$*,shift)
	$(call handoff_run,$*,model_slow)
	$(call handoff_run,$*,model_fast)
	$(call handoff_check,$*)

# Check a revision's views again
$(addprefix handoff-check-,$(HANDOFF_REVISIONS)): handoff-check-%:
	$(call handoff_check,$*)

# Print the pin table of the integration notes
handoff-pins:
	@PIN_ODB=$(HANDOFF_PIN_ODB) $(HANDOFF_OPENROAD) scripts/pin_table.tcl
