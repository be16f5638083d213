# ----------------------------------------------------------------------
# Makefile
# Build of hdr_recon from RTL to placement
# ----------------------------------------------------------------------

PLATFORM_DIR       ?= $(FLOW_HOME)/platforms/asap7

# The outline: slot (the SoC's 236.25 x 189.00 um slot, release 1.6) or
# base (release 1.5's 249.75 x 199.80 um). Its settings file gives the
# die, pins, macro places, bumps, guards, bounds and paths, and its build
# folder, so that the two layouts never share one.
OUTLINE            ?= slot
OUTLINE_FILE       := flow/outlines/$(OUTLINE).toml
ifeq ($(wildcard $(OUTLINE_FILE)),)
$(error OUTLINE $(OUTLINE) has no settings file $(OUTLINE_FILE))
endif
define newline


endef
OUTLINE_SETTINGS   := $(shell python3 scripts/outline.py make $(OUTLINE_FILE) || echo OUTLINE_ERROR:=1)
$(eval $(subst ;,$(newline),$(OUTLINE_SETTINGS)))
ifdef OUTLINE_ERROR
$(error $(OUTLINE_FILE) cannot be read)
endif
OUTLINE_VARS       := $(shell python3 scripts/outline.py digest $(OUTLINE_FILE))
BUILD              ?= $(OUTLINE_BUILD)
RTL_FILES          ?= $(sort $(wildcard rtl/*.sv))
GRADE_SDC_891      := constraints/hdr_recon.sdc
GRADE_SDC_1G       := constraints/hdr_recon_1g.sdc
FUNC_SDC           := $(GRADE_SDC_1G)
FUNC_SDC_FILES     := $(FUNC_SDC) constraints/hdr_recon_func.sdc
SHIFT_SDC          := constraints/hdr_recon_shift.sdc
DETAILED_PLACEMENT ?= 1

.DEFAULT_GOAL := all

include tools/tools.mk
include flow/backend.mk
include flow/metal_eco.mk
include scripts/checks.mk
include scripts/probes.mk
include scripts/signoff.mk
include tools/mutant_equiv.mk
include tests/mutants/unit.mk

.PHONY: all synth floorplan scan place picture picture-final check check-flow check-floorplan equiv early ci-flow clean FORCE
.DELETE_ON_ERROR:

all: place picture check

# ======================================================================
# Content stamps
# ======================================================================

# A stamp holds a hash of its inputs' content and of the settings given,
# and is rewritten only when that hash changes, so a stage is redone when
# what it reads changes and never for a date alone.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(strip $(1))'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ======================================================================
# Synthesis
# ======================================================================

synth: $(BUILD)/syn/hdr_recon.v

$(BUILD)/syn/inputs.sha: $(RTL_FILES) tools/synth.tcl tools/tools.mk $(FUNC_SDC_FILES) FORCE
	$(call stamp,$(RTL_FILES) $(PLATFORM_DIR))

$(BUILD)/syn/hdr_recon.v: $(BUILD)/syn/inputs.sha
	rm -rf $(BUILD)/syn/stages
	$(SYNTH_RUN)

# ======================================================================
# Floorplan, power grid and scan flops
# ======================================================================

floorplan: $(BUILD)/floorplan/hdr_recon.odb

# The outline's settings count by their [vars] only: the feed points that
# the power grid's output writes back into the same file change no stage.
$(BUILD)/floorplan/inputs.sha: $(BUILD)/syn/hdr_recon.v flow/floorplan.tcl $(OUTLINE_PIN_FILE) flow/libraries.tcl \
                               flow/tech_rules.tcl flow/pdn.tcl flow/outline.tcl scripts/outline.py FORCE
	$(call stamp,$(PLATFORM_DIR) $(OUTLINE_VARS))

$(BUILD)/floorplan/hdr_recon.odb: $(BUILD)/floorplan/inputs.sha
	$(PNR_RUN) flow/floorplan.tcl > $(BUILD)/floorplan/floorplan.log 2>&1 || { tail -20 $(BUILD)/floorplan/floorplan.log; exit 1; }

scan: $(BUILD)/scan/hdr_recon.odb

$(BUILD)/scan/inputs.sha: $(BUILD)/floorplan/hdr_recon.odb flow/scan_swap.tcl flow/libraries.tcl FORCE
	$(call stamp,$(PLATFORM_DIR))

$(BUILD)/scan/hdr_recon.odb: $(BUILD)/scan/inputs.sha
	$(PNR_RUN) flow/scan_swap.tcl > $(BUILD)/scan/scan_swap.log 2>&1 || { tail -20 $(BUILD)/scan/scan_swap.log; exit 1; }

# ======================================================================
# Placement
# ======================================================================

place: $(BUILD)/place/hdr_recon.odb

$(BUILD)/place/inputs.sha: $(BUILD)/scan/hdr_recon.odb flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl \
                           flow/settings.tcl flow/libraries.tcl flow/tech_rules.tcl flow/outline.tcl $(FUNC_SDC_FILES) FORCE
	$(call stamp,$(PLATFORM_DIR) $(DETAILED_PLACEMENT) $(OUTLINE_VARS))

$(BUILD)/place/hdr_recon.odb: $(BUILD)/place/inputs.sha
	$(PNR_RUN) flow/place.tcl > $(BUILD)/place/place.log 2>&1 || { tail -20 $(BUILD)/place/place.log; exit 1; }
	grep -A3 '^worst slack' $(BUILD)/place/timing.rpt || true

# Pictures of the slot keep the plain names; the base outline's get _base.
PICTURE_NAME := hdr_recon$(if $(filter slot,$(OUTLINE)),,_$(OUTLINE))

picture: runs/$(PICTURE_NAME)_place.png

runs/$(PICTURE_NAME)_place.png: $(BUILD)/place/hdr_recon.odb flow/picture.tcl
	mkdir -p runs
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(BUILD)/place/hdr_recon.def VIEW=density \
	    IMAGE=$(abspath $@) openroad -no_init -exit flow/picture.tcl > $(BUILD)/place/picture.log 2>&1

picture-final: runs/$(PICTURE_NAME)_layout.png

runs/$(PICTURE_NAME)_layout.png: $(BUILD)/final/hdr_recon.def flow/picture.tcl
	mkdir -p runs
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(BUILD)/final/hdr_recon.def VIEW=wires \
	    IMAGE=$(abspath $@) openroad -no_init -exit flow/picture.tcl > $(BUILD)/final/picture.log 2>&1

# ======================================================================
# Checks
# ======================================================================

check: check-flow check-floorplan

check-flow: $(BUILD)/place/hdr_recon.odb
	$(PNR_RUN) scripts/check_flow.tcl 2>&1 | tee $(BUILD)/place/check_flow.log | grep -E '^(check|FAIL)'

check-floorplan: $(BUILD)/place/hdr_recon.odb
	python3 scripts/check_floorplan.py $(BUILD)/place/hdr_recon.def --settings flow/tech_rules.tcl --outline $(OUTLINE_FILE)

equiv: $(BUILD)/place/hdr_recon.odb
	$(call EQUIV_RUN,$(BUILD)/place/hdr_recon.v)

# Both grades of the outline judge its one placed layout, which the flow
# builds at 1 GHz.
early: $(BUILD)/place/hdr_recon.odb
	for config in $(OUTLINE_SIGNOFF_CONFIGS); do \
	    signoff run $$config --early $(BUILD)/place/hdr_recon.def --out $(BUILD)/signoff/early_$$(basename $$config .toml) \
	        || exit 1; \
	done

# ======================================================================
# Outline settings
# ======================================================================

.PHONY: feed-points slot-pins

# The bump feed points of the outline's sign-off, from the power grid
# script's output, written into the outline's settings
feed-points: $(BUILD)/floorplan/hdr_recon.odb
	python3 scripts/outline.py feed $(OUTLINE_FILE) $(BUILD)/floorplan/power_sources.toml

# The slot's pin file from release 1.5's
slot-pins:
	python3 scripts/place_pins.py --reference flow/pins.csv --die 236.25 189.00 --output flow/pins_slot.csv

# CI takes the flow through global placement and holds the result to the
# checks, the RTL and the early sign-off; detailed placement is left out.
ci-flow:
	$(MAKE) DETAILED_PLACEMENT=0 place
	$(MAKE) DETAILED_PLACEMENT=0 check
	$(MAKE) DETAILED_PLACEMENT=0 equiv
	$(MAKE) DETAILED_PLACEMENT=0 early

clean:
	rm -rf $(BUILD)/syn $(BUILD)/floorplan $(BUILD)/scan $(BUILD)/place $(BUILD)/eq

# ======================================================================
# Continuous integration and sign-off
# ======================================================================

.PHONY: ci ci-model ci-function

# The test command of the README: the model's own tests, the function
# checks of sign-off on the RTL and testbench (locked configuration), the
# unit testbenches with their caught mutants, and the slot's flow through
# global placement with its checks, equivalence and early sign-off.
ci: ci-model ci-function ci-unit ci-flow

ci-model:
	python3 model/test_model.py

ci-function:
	signoff run signoff/hdr_recon.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/ci
	signoff run signoff/hdr_recon_1g.toml --only lock,design,bench --out $(BUILD)/signoff/ci_1g

# ======================================================================
# NoC tolerance
# ======================================================================

.PHONY: noc-sweep

# Workload and incoherent tile rates over read round trips of 100 to 400
# cycles, in issue order and reordered, at a fixed and a spread latency.
# Runs past a rate limit are expected; any other error fails the target.
noc-sweep: $(BENCH_EXE)
	$(PIN) python3 scripts/noc_sweep.py --bench $(BENCH_EXE) --out $(BENCH_DIR) --jobs $(BENCH_THREADS)
