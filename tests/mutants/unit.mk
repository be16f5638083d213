# ----------------------------------------------------------------------
# unit.mk
# Unit testbenches on rtl/ and on mutated RTL copies
# ----------------------------------------------------------------------

.PHONY: mutant-unit ci-unit

# A survivor that a unit testbench catches names that bench in its patch,
# on a line "bench: tests/unit/NAME/run.sh". The bench must pass on rtl/
# and fail on a copy with the patch applied. Only a FAIL line of the bench
# counts as caught, so that a copy that does not build is not taken for one.
MUTANT_UNIT_DIR = $(BUILD)/mutants/$(basename $(notdir $(MUTANT)))/unit

mutant-unit:
	@test -n "$(MUTANT)" -a -f "$(MUTANT)" || { echo "mutant unit bench: give MUTANT=FILE"; exit 1; }
	@bench=$$(sed -n 's/^bench: *//p' $(MUTANT) | head -1); \
	test -n "$$bench" -a -f "$$bench" || { echo "mutant unit bench: $(MUTANT) names no bench"; exit 1; }; \
	out=$(abspath $(MUTANT_UNIT_DIR)); \
	rm -rf $$out && mkdir -p $$out/copy/$$(dirname $$bench) || exit 1; \
	cp -r rtl sim model $$out/copy/ && cp $$(dirname $$bench)/* $$out/copy/$$(dirname $$bench)/ || exit 1; \
	patch -d $$out/copy -p1 --no-backup-if-mismatch -r - < $(MUTANT) > $$out/patch.log 2>&1 || { \
	    cat $$out/patch.log; echo "mutant unit bench: $(MUTANT) does not apply"; exit 1; }; \
	BUILD=$$out/original $(PIN) sh $$bench > $$out/original.log 2>&1; original=$$?; \
	(cd $$out/copy && BUILD=$$out/mutant $(PIN) sh $$bench) > $$out/mutant.log 2>&1; mutant=$$?; \
	echo "$$bench on rtl/: exit $$original, $$(grep -c PASS $$out/original.log) PASS, $$(grep -c FAIL $$out/original.log) FAIL"; \
	echo "$$bench with $(MUTANT): exit $$mutant, $$(grep -c PASS $$out/mutant.log) PASS, $$(grep -c FAIL $$out/mutant.log) FAIL"; \
	test $$original -eq 0 || { echo "mutant unit bench: the bench fails on rtl/"; exit 1; }; \
	test $$mutant -ne 0 && grep -q FAIL $$out/mutant.log || { echo "mutant unit bench: the mutant survives the bench"; exit 1; }; \
	echo "mutant unit bench: caught"

# ======================================================================
# Unit testbenches in CI
# ======================================================================

# The benches that check macro clock pins, and the fetch benches with the
# status bench, run on rtl/, and every patch that names a bench goes
# through mutant-unit: the caught survivors of tests/mutants and the
# deliberate faults of tests/unit/faults, which show that the exact-cycle
# clock checks still fail a shifted enable.
# Each run has a time limit, since a hung simulation must fail.
UNIT_DIR      = $(BUILD)/unit
UNIT_BENCHES  = merge comp me fetch
UNIT_MUTANTS  = $(shell grep -l '^bench:' tests/mutants/*.patch 2>/dev/null)
UNIT_FAULTS   = $(shell grep -l '^bench:' tests/unit/faults/*.patch 2>/dev/null)
UNIT_PATCHES  = $(basename $(notdir $(UNIT_MUTANTS) $(UNIT_FAULTS)))
UNIT_RUNS     = $(UNIT_BENCHES:%=unit-rtl-%) $(UNIT_PATCHES:%=unit-patch-%)
UNIT_JOBS    ?= 3
UNIT_TIMEOUT ?= 600

.PHONY: $(UNIT_RUNS)

ci-unit:
	@test -n "$(UNIT_MUTANTS)" -a -n "$(UNIT_FAULTS)" || { echo "FAIL unit benches: no mutant or no fault names a bench"; exit 1; }
	@rm -rf $(UNIT_DIR)/results && mkdir -p $(UNIT_DIR)/results
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j $(UNIT_JOBS) --output-sync=target $(UNIT_RUNS) > $(UNIT_DIR)/runs.log 2>&1; \
	status=$$?; \
	for run in $(UNIT_RUNS); do \
	    test -s $(UNIT_DIR)/results/$$run && cat $(UNIT_DIR)/results/$$run || { echo "FAIL $$run: no verdict"; status=1; }; \
	done; \
	echo "unit benches: $$(cat $(UNIT_DIR)/results/unit-* | grep -c '^PASS') of $(words $(UNIT_RUNS)) passed in $$(( $$(date +%s) - start )) s"; \
	exit $$status

$(UNIT_BENCHES:%=unit-rtl-%): unit-rtl-%:
	@rm -rf $(UNIT_DIR)/rtl/$* && mkdir -p $(UNIT_DIR)/rtl/$*
	@BUILD=$(abspath $(UNIT_DIR)/rtl/$*) timeout $(UNIT_TIMEOUT) $(PIN) sh tests/unit/$*/run.sh > $(UNIT_DIR)/rtl/$*.log 2>&1; \
	status=$$?; verdict=$(UNIT_DIR)/results/$@; \
	if [ $$status -eq 0 ]; then echo "PASS tests/unit/$*/run.sh on rtl/" > $$verdict; \
	else echo "FAIL tests/unit/$*/run.sh on rtl/: exit $$status (see $(UNIT_DIR)/rtl/$*.log)" > $$verdict; fi; \
	cat $$verdict; exit $$status

$(UNIT_PATCHES:%=unit-patch-%): unit-patch-%:
	@patch=$(filter %/$*.patch,$(UNIT_MUTANTS) $(UNIT_FAULTS)); log=$(UNIT_DIR)/results/$*.log; verdict=$(UNIT_DIR)/results/$@; \
	timeout $(UNIT_TIMEOUT) $(MAKE) --no-print-directory mutant-unit MUTANT=$$patch BUILD=$(UNIT_DIR) > $$log 2>&1; \
	status=$$?; last=$$(grep '^mutant unit bench:' $$log | tail -n 1); \
	if [ $$status -eq 0 ] && [ "$$last" = "mutant unit bench: caught" ]; then \
	    echo "PASS $$patch caught by $$(sed -n 's/^bench: *//p' $$patch | head -1)" > $$verdict; \
	else echo "FAIL $$patch: $${last:-exit $$status} (see $$log)" > $$verdict; status=1; fi; \
	cat $$verdict; exit $$status
