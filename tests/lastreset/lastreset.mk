# Proof for a mutant that sign-off sets aside only when its own proof ends in time

.PHONY: last-reset final-last-reset

# Prove that GHASH's last_q without its reset changes no output of the unit
last-reset:
	tests/lastreset/run.sh rtl

final-last-reset: final-rtl
	tests/lastreset/run.sh $(FINAL_BUILD)/rtl
