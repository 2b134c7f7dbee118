# Reset-domain crossing test

.PHONY: reset-cross final-reset-cross

# Check that no reset moves a crossing signal off its clock edge
reset-cross:
	tests/resetcross/run.sh rtl

final-reset-cross: final-rtl
	tests/resetcross/run.sh $(FINAL_BUILD)/rtl
