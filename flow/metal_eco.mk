# ----------------------------------------------------------------------
# metal_eco.mk
# Base-layer digest and the metal-only change stage
# ----------------------------------------------------------------------

.PHONY: base-digest base-digest-check base-masks digest-refusal metal-eco eco-synth

# ======================================================================
# Base-layer digest
# ======================================================================

BASE_DIGEST  ?= $(OUTLINE_BASE_DIGEST)
DIGEST_DIR   ?= $(FINAL_DIR)
DIGEST_FLAGS ?=
DIGEST_ARGS   = --def $(DIGEST_DIR)/hdr_recon.def --gds $(DIGEST_DIR)/hdr_recon.gds --digest $(BASE_DIGEST) \
                --platform $(PLATFORM_DIR)
DIGEST_TOOLS  = --tool "router=$(ROUTER_VERSION)" --tool "synthesis=$(SYNTH_VERSION)" --tool "gds=$$(klayout -v)"

# Written from the released final layout and committed with the release
base-digest:
	$(PIN) python3 scripts/base_digest.py write $(DIGEST_ARGS) $(DIGEST_TOOLS)

# DIGEST_FLAGS=--metal-only fails on any routing or metal layer difference
base-digest-check:
	$(PIN) python3 scripts/base_digest.py compare $(DIGEST_FLAGS) $(DIGEST_ARGS) $(DIGEST_TOOLS)

# Masks of a changed GDS, each layer reused or changed against the digest
MASK_GDS ?= $(ECO_DIR)/hdr_recon.gds

base-masks:
	@test -f "$(MASK_GDS)" || { echo "base masks: no $(MASK_GDS); give MASK_GDS=FILE"; exit 1; }
	$(PIN) python3 scripts/base_digest.py masks --gds $(MASK_GDS) --digest $(BASE_DIGEST) --platform $(PLATFORM_DIR)

# ======================================================================
# Refused metal-only start
# ======================================================================

# A copy of the final layout and one with a single wire moved by one
# track in both its DEF and GDS. The metal-only check must pass on the
# first and fail on the second, naming the moved wire's layer.
REFUSAL_DIR   ?= $(BUILD)/digest_refusal
REFUSAL_LAYER ?= M3

digest-refusal:
	rm -rf $(REFUSAL_DIR) && mkdir -p $(REFUSAL_DIR)
	$(PIN) python3 scripts/move_wire.py --final $(FINAL_DIR) --output $(REFUSAL_DIR) --layer $(REFUSAL_LAYER) \
	    | tee $(REFUSAL_DIR)/move.txt
	$(MAKE) -s --no-print-directory base-digest-check DIGEST_DIR=$(REFUSAL_DIR)/same DIGEST_FLAGS=--metal-only \
	    > $(REFUSAL_DIR)/same.txt 2>&1 || { cat $(REFUSAL_DIR)/same.txt; echo "digest refusal: the unmodified copy fails"; exit 1; }
	grep '^PASS' $(REFUSAL_DIR)/same.txt
	if $(MAKE) -s --no-print-directory base-digest-check DIGEST_DIR=$(REFUSAL_DIR)/moved DIGEST_FLAGS=--metal-only \
	    > $(REFUSAL_DIR)/moved.txt 2>&1; then cat $(REFUSAL_DIR)/moved.txt; echo "digest refusal: the moved wire passes"; exit 1; fi
	grep -v '^make' $(REFUSAL_DIR)/moved.txt
	grep -q '^  GDS $(REFUSAL_LAYER):' $(REFUSAL_DIR)/moved.txt || { echo "digest refusal: $(REFUSAL_LAYER) is not named"; exit 1; }
	@echo "digest refusal: the metal-only check passes the copy and refuses the moved wire on $(REFUSAL_LAYER)"

# ======================================================================
# Metal-only change
# ======================================================================

# The start is the release rebuilt by 'make gds'; it is not remade here,
# only held to the committed digest. Each change list gets its own folder.
ECO_CHANGES   ?=
ECO_START_DIR ?= $(FINAL_DIR)
ECO_DIR       ?= $(BUILD)/metal_eco/$(basename $(notdir $(ECO_CHANGES)))
# The router's result depends on its thread count, so the stage keeps its
# own, whatever the rest of the build runs with.
ECO_THREADS   := 4
ECO_RUN        = ECO_DIR=$(ECO_DIR) ECO_START=$(ECO_START_DIR)/hdr_recon.def ECO_CHANGES=$(ECO_CHANGES) \
                 THREADS=$(ECO_THREADS) $(PNR_RUN)

metal-eco:
	@test -n "$(ECO_CHANGES)" -a -f "$(ECO_CHANGES)" || { echo "metal eco: give ECO_CHANGES=FILE"; exit 1; }
	@test "$(abspath $(ECO_DIR))" != "$(abspath $(ECO_START_DIR))" || { echo "metal eco: ECO_DIR is the start"; exit 1; }
	rm -rf $(ECO_DIR) && mkdir -p $(ECO_DIR)
	$(MAKE) --no-print-directory base-digest-check DIGEST_DIR=$(ECO_START_DIR) DIGEST_FLAGS=--metal-only \
	    > $(ECO_DIR)/start_digest.txt 2>&1; \
	    status=$$?; cat $(ECO_DIR)/start_digest.txt; \
	    if [ $$status -ne 0 ]; then echo "metal eco: the start is not the digested release; nothing changed"; exit 1; fi
	$(ECO_RUN) flow/metal_eco.tcl > $(ECO_DIR)/route.log 2>&1 || { tail -20 $(ECO_DIR)/route.log; exit 1; }
	grep '^metal eco:' $(ECO_DIR)/route.log
	python3 scripts/metal_eco.py --start $(ECO_START_DIR)/hdr_recon.def --routed $(ECO_DIR)/routed.def \
	    --plan $(ECO_DIR)/plan.txt --output $(ECO_DIR)/hdr_recon.def --report $(ECO_DIR)/report.txt
	$(ECO_RUN) flow/metal_eco_finish.tcl > $(ECO_DIR)/finish.log 2>&1 || { tail -20 $(ECO_DIR)/finish.log; exit 1; }
	grep '^metal eco:' $(ECO_DIR)/finish.log
	@echo "router check: $$(grep -c '^violation type' $(ECO_DIR)/drc.rpt) markers, the start has $$(grep -c '^violation type' $(ECO_START_DIR)/drc.rpt)"
	$(PIN) klayout -zz -r flow/gds_merge.py -rd def_file=$(ECO_DIR)/hdr_recon.def -rd gds_file=$(ECO_DIR)/hdr_recon.gds \
	    -rd platform=$(PLATFORM_DIR) -rd top=hdr_recon > $(ECO_DIR)/gds.log 2>&1 || { tail -20 $(ECO_DIR)/gds.log; exit 1; }
	tail -1 $(ECO_DIR)/gds.log
	cat $(ECO_DIR)/report.txt
	$(MAKE) --no-print-directory base-masks MASK_GDS=$(ECO_DIR)/hdr_recon.gds > $(ECO_DIR)/masks.txt 2>&1; \
	    status=$$?; cat $(ECO_DIR)/masks.txt; exit $$status

# ======================================================================
# Netlist of a changed RTL
# ======================================================================

# The RTL change of a metal-only fix is a patch applied to a copy in the
# change's own build folder; its synthesis is what the final netlist is
# proved against.
ECO_RTL_PATCH ?=
ECO_BUILD     ?= $(BUILD)/eco_rtl

eco-synth:
	@test -n "$(ECO_RTL_PATCH)" -a -f "$(ECO_RTL_PATCH)" || { echo "eco synthesis: give ECO_RTL_PATCH=FILE"; exit 1; }
	rm -rf $(ECO_BUILD)/rtl && mkdir -p $(ECO_BUILD)/rtl
	cp $(RTL_FILES) $(ECO_BUILD)/rtl/
	patch -d $(ECO_BUILD) -p1 < $(ECO_RTL_PATCH)
	$(MAKE) --no-print-directory synth BUILD=$(ECO_BUILD) RTL_FILES="$(addprefix $(ECO_BUILD)/rtl/,$(notdir $(RTL_FILES)))"

# ======================================================================
# REVISION trial
# ======================================================================

# REVISION 1 to 2 on the start layout: the change list written from it,
# the patched RTL's synthesis, the metal-only stage, the frozen and
# equivalence checks, and a refusal of any new mask outside M1 to M4 and
# V1 to V3. The sign-off excepts the four nets of the stage's report.
TRIAL_BUILD ?= $(BUILD)/trial
TRIAL_MASKS := M1 M2 M3 M4 V1 V2 V3

.PHONY: revision-trial revision-trial-masks

revision-trial:
	mkdir -p $(TRIAL_BUILD)
	python3 scripts/revision_change.py $(ECO_START_DIR)/hdr_recon.def --value 2 --output $(TRIAL_BUILD)/changes.eco
	$(MAKE) --no-print-directory eco-synth ECO_RTL_PATCH=tests/eco_trial14/rtl.patch ECO_BUILD=$(TRIAL_BUILD)
	$(MAKE) --no-print-directory metal-eco ECO_CHANGES=$(TRIAL_BUILD)/changes.eco ECO_DIR=$(TRIAL_BUILD)/metal_eco
	nets=$$(awk '$$1 == "net" && $$2 == "kind" {table = 1; next} table && NF == 0 {table = 0} table {print $$1}' \
	    $(TRIAL_BUILD)/metal_eco/report.txt); \
	set -- $$nets; \
	test $$# -eq 4 || { echo "revision trial: $$# nets rerouted, 4 expected"; exit 1; }; \
	for config in $(OUTLINE_ECO_CONFIGS); do \
	    $(PIN) signoff run $$config --only frozen,equiv --out $(TRIAL_BUILD)/signoff_$$(basename $$config .toml) \
	        -D start=$(ECO_START_DIR) -D trial=$(TRIAL_BUILD) -D net_1=$$1 -D net_2=$$2 -D net_3=$$3 -D net_4=$$4 \
	        || exit 1; \
	done
	$(MAKE) --no-print-directory revision-trial-masks

revision-trial-masks:
	@new=$$(sed -n 's/.*masks made new (\(.*\)), .*/\1/p' $(TRIAL_BUILD)/metal_eco/masks.txt); \
	test -n "$$new" -a "$$new" != none || { echo "revision trial: no new mask listed in masks.txt"; exit 1; }; \
	for mask in $$new; do \
	    case " $(TRIAL_MASKS) " in *" $$mask "*) ;; *) echo "revision trial: $$mask is a new mask"; exit 1;; esac; \
	done; \
	echo "revision trial: new masks $$new, within $(TRIAL_MASKS)"
