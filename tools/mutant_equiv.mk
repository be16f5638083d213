# ----------------------------------------------------------------------
# mutant_equiv.mk
# Equivalence proofs of mutants on the release 1.3 RTL
# ----------------------------------------------------------------------

.PHONY: mutant-equiv

# A mutant that no test can catch is answered by a proof that it changes
# no output of the unit that its patch names. The patches lie in
# eco/r13/mutants and apply to the release 1.3 RTL copy.
MUTANT     ?=
MUTANT_DIR  = $(BUILD)/mutants/$(basename $(notdir $(MUTANT)))

mutant-equiv: r13-copy
	@test -n "$(MUTANT)" -a -f "$(MUTANT)" || { echo "mutant equivalence: give MUTANT=FILE"; exit 1; }
	rm -rf $(MUTANT_DIR) && mkdir -p $(MUTANT_DIR)
	$(PIN) tools/mutant_equiv.sh $(MUTANT) $(R13_DIR)/rtl $(MUTANT_DIR) $(PLATFORM_DIR) $(THREADS)
