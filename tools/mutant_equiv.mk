# ----------------------------------------------------------------------
# mutant_equiv.mk
# Equivalence proofs of mutants on the RTL
# ----------------------------------------------------------------------

.PHONY: mutant-equiv

# A mutant that no test can catch is answered by a proof that it changes
# no output of the unit that its patch names. Each patch applies to a copy
# of rtl/.
MUTANT        ?=
MUTANT_BUDGET ?= 600
MUTANT_DIR     = $(BUILD)/mutants/$(basename $(notdir $(MUTANT)))

mutant-equiv:
	@test -n "$(MUTANT)" -a -f "$(MUTANT)" || { echo "mutant equivalence: give MUTANT=FILE"; exit 1; }
	rm -rf $(MUTANT_DIR) && mkdir -p $(MUTANT_DIR)
	$(PIN) tools/mutant_equiv.sh $(MUTANT) rtl $(MUTANT_DIR) $(PLATFORM_DIR) $(THREADS) $(MUTANT_BUDGET)
