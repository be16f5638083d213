# ----------------------------------------------------------------------
# checks.mk
# Checks of the targets that sign-off does not measure
# ----------------------------------------------------------------------

include tools/sim.mk

# ======================================================================
# Layout under check
# ======================================================================

# The final layout once it exists, else the placed one for trial runs.
LAYOUT_DIR    ?= $(if $(wildcard $(BUILD)/final/hdr_recon.def),$(BUILD)/final,$(BUILD)/place)
CHECK_DEF     ?= $(LAYOUT_DIR)/hdr_recon.def
CHECK_NETLIST ?= $(LAYOUT_DIR)/hdr_recon.v
START_DEF     ?= $(BUILD)/floorplan/hdr_recon.def
FEED_SOURCES  ?= $(BUILD)/floorplan/power_sources.toml
CHECK_DIR     ?= $(BUILD)/checks

CLOCK_RUN     ?= $(PNR_RUN)
CLOCK_CORNERS := SS TT FF
CLOCK_MODES   := func shift
SDC_func      := $(FUNC_SDC)
SDC_shift     := $(SHIFT_SDC)

CLOCK_CHECKS  := $(foreach mode,$(CLOCK_MODES),$(foreach corner,$(CLOCK_CORNERS),own-clock-$(mode)-$(corner)))
OWN_CHECKS    := own-vt own-outline own-size own-pin-order own-feed $(CLOCK_CHECKS) own-rules own-spares own-scan own-xcheck-rtl own-xcheck-netlist own-frame8k

.PHONY: own-checks $(OWN_CHECKS)

# Every check runs even when one before it fails.
own-checks:
	@echo "own checks on $(CHECK_DEF)"
	@$(MAKE) --no-print-directory -k -f $(firstword $(MAKEFILE_LIST)) $(OWN_CHECKS)

# ======================================================================
# Vt mix
# ======================================================================

own-vt:
	@python3 scripts/check_vt_mix.py $(CHECK_DEF)

# ======================================================================
# Outline
# ======================================================================

# The floorplan check holds the layout to the aspect ratio and to the
# outline's die and placed bound. The utilization that the floorplan
# really starts at is read from the same script's figure on the
# floorplan's DEF, whose chains are not yet stitched, so only that line of
# its output counts. It must stay within the outline's starting bound, the
# floorplan's own guard. The outline was frozen with the RTL at 52.5%
# starting utilization (doc/plan.rst section 16).
FREEZE_UTILIZATION ?= $(OUTLINE_FREEZE_UTILIZATION_PCT)
START_LIMIT        ?= $(OUTLINE_START_UTILIZATION_MAX_PCT)

own-outline:
	@mkdir -p $(CHECK_DIR)
	@python3 scripts/check_floorplan.py $(CHECK_DEF) --settings flow/tech_rules.tcl --outline $(OUTLINE_FILE) \
	    > $(CHECK_DIR)/floorplan.log 2>&1; \
	status=$$?; grep '^FAIL' $(CHECK_DIR)/floorplan.log; \
	die=$$(sed -n 's/^die \([0-9.]* x [0-9.]*\) um.*$$/\1/p' $(CHECK_DIR)/floorplan.log); \
	aspect=$$(sed -n 's/^die .*aspect \([0-9.]*\)$$/\1/p' $(CHECK_DIR)/floorplan.log); \
	final=$$(sed -n 's/^core .*utilization \([0-9.]*\)%$$/\1/p' $(CHECK_DIR)/floorplan.log); \
	python3 scripts/check_floorplan.py $(START_DEF) --settings flow/tech_rules.tcl --outline $(OUTLINE_FILE) \
	    > $(CHECK_DIR)/floorplan_start.log 2>&1; \
	start=$$(sed -n 's/^core .*utilization \([0-9.]*\)%$$/\1/p' $(CHECK_DIR)/floorplan_start.log); \
	if [ -z "$$die" ] || [ -z "$$aspect" ] || [ -z "$$final" ] || [ -z "$$start" ] || [ -z "$(START_LIMIT)" ]; then \
	    echo "FAIL outline: no figures from the floorplan check (see $(CHECK_DIR)/floorplan*.log)"; exit 1; fi; \
	figure="die $$die um ($(OUTLINE_OUTLINE) outline $(OUTLINE_DIE_WIDTH_UM) x $(OUTLINE_DIE_HEIGHT_UM) um), aspect $$aspect,"; \
	figure="$$figure $(FREEZE_UTILIZATION)% at RTL freeze, starting utilization $$start% (at most $(START_LIMIT)%), now $$final%"; \
	if [ $$status -eq 0 ] && awk -v s=$$start 'BEGIN { exit !(s <= $(START_LIMIT)) }'; then \
	    echo "PASS outline: $$figure"; else echo "FAIL outline: $$figure"; exit 1; fi

# ======================================================================
# Size
# ======================================================================

# Placed utilization, cell count and cell area within the outline's
# bounds, the same at both grades, since both run this one layout.
own-size:
	@python3 scripts/check_size.py $(CHECK_DEF) --outline $(OUTLINE_FILE) --platform $(PLATFORM_DIR)

# ======================================================================
# Pins and feed points
# ======================================================================

# Each edge's signal pins in release 1.5's order, on their layer's tracks
# and on the die edge, in either outline
own-pin-order:
	@python3 scripts/check_pin_order.py $(CHECK_DEF) --reference flow/pins.csv

own-feed:
	@python3 scripts/outline.py feed-check $(OUTLINE_FILE) $(FEED_SOURCES)

# ======================================================================
# Clock tree
# ======================================================================

# Parasitics are CLOCK_SPEF where given, else the sign-off run's
# extraction where it is newer than the layout, else the layout's own:
# extracted from its wires once routed, estimated by global routing before.
CLOCK_SPEF       ?=
SIGNOFF_SPEF_DIR ?= $(BUILD)/signoff/$(basename $(notdir $(firstword $(OUTLINE_SIGNOFF_CONFIGS))))/parasitics
LAYOUT_SPEF      := $(CHECK_DIR)/clock/$(subst /,_,$(CHECK_DEF:.def=)).spef
spef_names_SS    := SS ss slow
spef_names_TT    := TT tt typical typ
spef_names_FF    := FF ff fast
signoff_spef      = $(shell for name in $(spef_names_$(1)); do \
                        file=$(SIGNOFF_SPEF_DIR)/$$name.spef; \
                        if [ -f $$file ] && [ $$file -nt $(CHECK_DEF) ]; then echo $$file; break; fi; done)
needs_layout_spef = $(if $(CLOCK_SPEF),,$(foreach corner,$(CLOCK_CORNERS),$(if $(call signoff_spef,$(corner)),,$(corner))))

$(LAYOUT_SPEF): $(CHECK_DEF) scripts/clock_parasitics.tcl
	@mkdir -p $(dir $@)
	@CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$@ $(CLOCK_RUN) scripts/clock_parasitics.tcl > $(CHECK_DIR)/clock/parasitics.log 2>&1 \
	    || { tail -5 $(CHECK_DIR)/clock/parasitics.log; echo "FAIL clock tree: no parasitics of $(CHECK_DEF)"; exit 1; }

$(CLOCK_CHECKS): own-clock-%: $(if $(needs_layout_spef),$(LAYOUT_SPEF))
	@mkdir -p $(CHECK_DIR)/clock
	@mode=$(word 1,$(subst -, ,$*)); corner=$(word 2,$(subst -, ,$*)); \
	spef="$(call signoff_spef,$(word 2,$(subst -, ,$*)))"; source="extracted by sign-off"; \
	if [ -n "$(CLOCK_SPEF)" ]; then spef=$(CLOCK_SPEF); source="from $(CLOCK_SPEF)"; \
	elif [ -z "$$spef" ]; then spef=$(LAYOUT_SPEF); source=$$(cat $(LAYOUT_SPEF).source) || exit 1; fi; \
	CHECK_DEF=$(CHECK_DEF) CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_SDC=$(SDC_$(word 1,$(subst -, ,$*))) \
	    CHECK_SPEF=$$spef CHECK_PARASITICS="$$source" \
	    $(CLOCK_RUN) scripts/clock_tree.tcl > $(CHECK_DIR)/clock/$*.log 2>&1; \
	status=$$?; sed -n '/^clock tree /,$$p' $(CHECK_DIR)/clock/$*.log | grep -v '^\[' ; \
	grep -q '^PASS clock tree' $(CHECK_DIR)/clock/$*.log && exit $$status || exit 1

# ======================================================================
# Technology rules
# ======================================================================

own-rules:
	@mkdir -p $(CHECK_DIR)
	@python3 scripts/check_tech_rules.py $(CHECK_DEF) --platform $(PLATFORM_DIR) --report $(CHECK_DIR)/rules_report.txt

# ======================================================================
# Spare cells
# ======================================================================

# The placement stage records every spare as it fixes it; the layout under
# check must hold each one unchanged.
SPARE_RECORD ?= $(BUILD)/place/spares.txt
SPARES_USED  ?=

own-spares:
	@mkdir -p $(CHECK_DIR)
	@python3 scripts/check_spares.py $(CHECK_DEF) --record $(SPARE_RECORD) --platform $(PLATFORM_DIR) \
	    --outline $(OUTLINE_FILE) --report $(CHECK_DIR)/spares_report.txt $(if $(SPARES_USED),--used $(SPARES_USED))

# ======================================================================
# Scan
# ======================================================================

own-scan: $(SIM_CELLS)
	@mkdir -p $(CHECK_DIR)/scan
	@python3 scripts/scan_chains.py $(CHECK_NETLIST) --table $(CHECK_DIR)/scan/chains.hex --trace $(CHECK_DIR)/scan/chains.txt
	@$(call SCAN_SIM,$(CHECK_NETLIST),$(CHECK_DIR)/scan/chains.hex,$(CHECK_DIR)/scan/sim.log)

# ======================================================================
# Four-state check
# ======================================================================

own-xcheck-rtl:
	@mkdir -p $(CHECK_DIR)/xcheck
	@$(call XCHECK_SIM,rtl,$(RTL_FILES) $(RTL_CELLS) $(MACRO_MODELS),$(CHECK_DIR)/xcheck/rtl.log)

own-xcheck-netlist: $(SIM_CELLS)
	@mkdir -p $(CHECK_DIR)/xcheck
	@$(call XCHECK_SIM,netlist,$(SIM_CELLS) $(MACRO_MODELS) $(CHECK_NETLIST),$(CHECK_DIR)/xcheck/netlist.log)

# ======================================================================
# Power table
# ======================================================================

# Workload power of a sign-off run by unit and kind, by default of the
# outline's first configuration. POWER_CONFIG names another (such as
# hdr_recon_c1g), POWER_DIR the output of a run elsewhere, and POWER_RUN
# the release and run for the table's first line.
POWER_CONFIG  ?= $(basename $(notdir $(firstword $(OUTLINE_SIGNOFF_CONFIGS))))
POWER_DIR     ?= $(BUILD)/signoff/$(POWER_CONFIG)
POWER_NETLIST ?= $(POWER_DIR)/layout/final.v
POWER_LIMITS  ?= signoff/$(POWER_CONFIG).limits.toml
POWER_RUN     ?=

.PHONY: power-table

power-table:
	@mkdir -p $(CHECK_DIR)
	@python3 scripts/power_table.py $(POWER_DIR) --netlist $(POWER_NETLIST) --limits $(POWER_LIMITS) \
	    $(if $(POWER_RUN),--run "$(POWER_RUN)") > $(CHECK_DIR)/power_table.txt; \
	status=$$?; grep -E '^(PASS|FAIL)' $(CHECK_DIR)/power_table.txt || echo "FAIL power table: no verdict"; \
	exit $$status

# ======================================================================
# Product-size frame
# ======================================================================

# A whole 960 x 540 frame on the RTL, compared beat by beat with the
# reference model. FRAME8K_EXPECT may name another file of expected beats.
FRAME8K_DIR    ?= $(BUILD)/frame8k
FRAME8K_EXPECT ?= $(FRAME8K_DIR)/expect.hex
FRAME8K_LOG    ?= $(FRAME8K_DIR)/sim.log

$(FRAME8K_DIR)/expect.hex: tests/gen_frame8k.py tests/gen_cases.py model/hdr_model.py
	@mkdir -p $(dir $@)
	@$(PIN) python3 tests/gen_frame8k.py --whole $@.new > $(FRAME8K_DIR)/model.log 2>&1 \
	    || { tail -5 $(FRAME8K_DIR)/model.log; echo "FAIL frame8k: no expected beats from the reference model"; exit 1; }
	@mv $@.new $@

own-frame8k: $(FRAME8K_DIR)/expect.hex
	@$(call BENCH_SIM,frame8k,+test=frame8k +expect=$(FRAME8K_EXPECT),$(FRAME8K_LOG))
	@log=$(FRAME8K_LOG); figure() { sed -n "s/^FIGURE $$1 //p" $$log; }; \
	cycles=$$(figure frame8k_cycles); rate=$$(figure frame8k_tile_cycles); steady=$$(figure frame8k_steady_tile_cycles); \
	beats=$$(figure frame8k_compared_beats); \
	if [ -z "$$cycles" ] || [ -z "$$rate" ] || [ -z "$$steady" ] || [ -z "$$beats" ]; then \
	    echo "FAIL frame8k: figures missing from $$log"; exit 1; fi; \
	echo "PASS frame8k: 960 x 540 tiles done (irq, STATUS DONE, TILES 518400), $$cycles cycles, $$rate cycles a tile" \
	     "($$steady after the first pass), every write once at its address, $$beats beats equal to the reference model"

# ======================================================================
# Macro clock duty
# ======================================================================

# Probes bound into the macro wrappers count the access cycles of every
# macro clock pin.
DUTY_DIR     ?= $(CHECK_DIR)/duty
DUTY_PROBE   := tests/duty/hdr_duty_probe.sv
DUTY_THREADS ?= 2
DUTY_INPUTS  := $(DUTY_PROBE) $(MACRO_MODELS) $(RTL_CELLS) $(RTL_FILES) $(BENCH_FILES)
DUTY_ARGS    := $(DUTY_PROBE) --threads $(DUTY_THREADS)
DUTY_SOURCE  ?= the RTL of rtl/ and testbench of tb/ at commit $(shell git rev-parse --short HEAD)

.PHONY: duty-workload duty-frame8k duty-table

duty-workload: $(DUTY_DIR)/workload.txt
duty-frame8k: $(DUTY_DIR)/frame8k.txt

# Sign-off measures workload power from frame start to frame end, which
# the bench prints only at the end of its run. The first run finds the
# window, and the second counts inside it. The run repeats exactly, and
# the table holds the second run's window to the figures of its own log.
$(DUTY_DIR)/workload.txt: $(DUTY_INPUTS)
	@mkdir -p $(dir $@)
	@rm -f $@.new $(DUTY_DIR)/workload.window
	@$(call BENCH_SIM,duty-workload,+test=workload,$(DUTY_DIR)/workload_window.log)
	@log=$(DUTY_DIR)/workload_window.log; \
	from=$$(sed -n 's/^FIGURE frame_start_ns //p' $$log); to=$$(sed -n 's/^FIGURE frame_end_ns //p' $$log); \
	if [ -z "$$from" ] || [ -z "$$to" ]; then echo "FAIL duty-workload: no frame window in $$log"; exit 1; fi; \
	echo "+duty_from_ns=$$from +duty_to_ns=$$to" > $(DUTY_DIR)/workload.window
	@$(call BENCH_SIM,duty-workload,+test=workload $(DUTY_ARGS) +duty_out=$@.new $$(cat $(DUTY_DIR)/workload.window),$(DUTY_DIR)/workload.log)
	@mv $@.new $@
	@echo "duty-workload: $$(grep -c '^DUTY' $@) macro clock pins counted, $$(cat $(DUTY_DIR)/workload.window)"

# The product frame's bench prints no frame window, so the probes count
# every cycle after the core reset.
$(DUTY_DIR)/frame8k.txt: $(FRAME8K_DIR)/expect.hex $(DUTY_INPUTS)
	@mkdir -p $(dir $@)
	@rm -f $@.new
	@$(call BENCH_SIM,duty-frame8k,+test=frame8k +expect=$(FRAME8K_EXPECT) $(DUTY_ARGS) +duty_out=$@.new,$(DUTY_DIR)/frame8k.log)
	@mv $@.new $@

duty-table: $(DUTY_DIR)/workload.txt $(DUTY_DIR)/frame8k.txt
	@python3 scripts/duty_table.py --source "$(strip $(DUTY_SOURCE))" \
	    --workload $(DUTY_DIR)/workload.txt $(DUTY_DIR)/workload.log \
	    --frame8k $(DUTY_DIR)/frame8k.txt $(DUTY_DIR)/frame8k.log \
	    --output $(CHECK_DIR)/duty_table.txt
