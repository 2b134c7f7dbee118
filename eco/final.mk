# Final revision RTL

FINAL_BUILD ?= build/final
FINAL_PATCH = eco/final.patch

.PHONY: final-rtl

# Patch a copy of the frozen base RTL
# --fuzz=0 turns any fuzzy hunk into a reject, and a reject fails the target.
final-rtl:
	@echo "final: copying rtl to $(FINAL_BUILD)/rtl"
	@rm -rf $(FINAL_BUILD)/rtl
	@mkdir -p $(FINAL_BUILD)
	@cp -r rtl $(FINAL_BUILD)/rtl
	@echo "final: applying $(FINAL_PATCH)"
	@patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch -d $(FINAL_BUILD) < $(FINAL_PATCH)
	@echo "final: patched RTL in $(FINAL_BUILD)/rtl"
