# ----------------------------------------------------------------------
# Makefile
# Build of hdr_recon from RTL to placement
# ----------------------------------------------------------------------

PLATFORM_DIR       ?= $(FLOW_HOME)/platforms/asap7
BUILD              ?= build
RTL_FILES          ?= $(sort $(wildcard rtl/*.sv))
GRADE_SDC_891      := constraints/hdr_recon.sdc
GRADE_SDC_1G       := constraints/hdr_recon_1g.sdc
FUNC_SDC           := $(GRADE_SDC_1G)
FUNC_SDC_FILES     := $(FUNC_SDC) constraints/hdr_recon_func.sdc
SHIFT_SDC          := constraints/hdr_recon_shift.sdc
DETAILED_PLACEMENT ?= 1

include tools/tools.mk
include flow/backend.mk
include flow/metal_eco.mk
include scripts/checks.mk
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

$(BUILD)/floorplan/inputs.sha: $(BUILD)/syn/hdr_recon.v flow/floorplan.tcl flow/pins.csv flow/libraries.tcl \
                               flow/tech_rules.tcl flow/pdn.tcl FORCE
	$(call stamp,$(PLATFORM_DIR))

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
                           flow/settings.tcl flow/libraries.tcl flow/tech_rules.tcl $(FUNC_SDC_FILES) FORCE
	$(call stamp,$(PLATFORM_DIR) $(DETAILED_PLACEMENT))

$(BUILD)/place/hdr_recon.odb: $(BUILD)/place/inputs.sha
	$(PNR_RUN) flow/place.tcl > $(BUILD)/place/place.log 2>&1 || { tail -20 $(BUILD)/place/place.log; exit 1; }
	grep -A3 '^worst slack' $(BUILD)/place/timing.rpt || true

picture: runs/hdr_recon_place.png

runs/hdr_recon_place.png: $(BUILD)/place/hdr_recon.odb flow/picture.tcl
	mkdir -p runs
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(BUILD)/place/hdr_recon.def VIEW=density \
	    IMAGE=$(abspath $@) openroad -no_init -exit flow/picture.tcl > $(BUILD)/place/picture.log 2>&1

picture-final: runs/hdr_recon_layout.png

runs/hdr_recon_layout.png: $(BUILD)/final/hdr_recon.def flow/picture.tcl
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
	python3 scripts/check_floorplan.py $(BUILD)/place/hdr_recon.def --settings flow/tech_rules.tcl

equiv: $(BUILD)/place/hdr_recon.odb
	$(call EQUIV_RUN,$(BUILD)/place/hdr_recon.v)

# Both grades judge the one placed layout, which the flow builds at 1 GHz.
early: $(BUILD)/place/hdr_recon.odb
	signoff run signoff/hdr_recon.toml --early $(BUILD)/place/hdr_recon.def --out $(BUILD)/signoff/early
	signoff run signoff/hdr_recon_1g.toml --early $(BUILD)/place/hdr_recon.def --out $(BUILD)/signoff/early_1g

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

.PHONY: ci ci-model ci-function signoff

# The test command of the README: the model's own tests, the function
# checks of sign-off on the RTL and testbench, and the flow through
# global placement with its checks, equivalence and early sign-off.
ci: ci-model ci-function ci-flow

ci-model:
	python3 model/test_model.py

ci-function:
	signoff run signoff/hdr_recon.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/ci
	signoff run signoff/hdr_recon_1g.toml --only lock,design,bench --out $(BUILD)/signoff/ci_1g

# The whole sign-off from the committed files: the one layout built to
# GDS, the sign-off command at 891 MHz and at 1 GHz, the project's own
# checks, then the views. Every part runs.
signoff: gds picture-final
	signoff run signoff/hdr_recon.toml; status=$$?; \
	signoff run signoff/hdr_recon_1g.toml || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory views || status=1; \
	exit $$status

# ======================================================================
# NoC tolerance
# ======================================================================

.PHONY: noc-sweep

# Workload and incoherent tile rates over read round trips of 100 to 400
# cycles, in issue order and reordered, at a fixed and a spread latency.
# Runs past a rate limit are expected; any other error fails the target.
noc-sweep: $(BENCH_EXE)
	$(PIN) python3 scripts/noc_sweep.py --bench $(BENCH_EXE) --out $(BENCH_DIR) --jobs $(BENCH_THREADS)
