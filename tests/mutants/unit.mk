# ----------------------------------------------------------------------
# unit.mk
# Unit testbenches run on a mutated RTL copy
# ----------------------------------------------------------------------

.PHONY: mutant-unit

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
