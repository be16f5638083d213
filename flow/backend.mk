# ----------------------------------------------------------------------
# backend.mk
# Clock tree, routing, ECO, fill and GDS of hdr_recon
# ----------------------------------------------------------------------

CTS_DIR   := $(BUILD)/cts
ROUTE_DIR := $(BUILD)/route
FINAL_DIR := $(BUILD)/final

BACKEND_TCL := flow/clock_cells.tcl flow/corners.tcl flow/report.tcl flow/settings.tcl flow/tech_rules.tcl $(FUNC_SDC_FILES) $(ROUTER_HOOKS)
BACKEND_RUN  = CTS_DIR=$(CTS_DIR) ROUTE_DIR=$(ROUTE_DIR) FINAL_DIR=$(FINAL_DIR) THREADS=$(THREADS) $(PNR_RUN)

.PHONY: cts route eco finish gds

# ======================================================================
# Clock tree and repair
# ======================================================================

cts: $(CTS_DIR)/hdr_recon.odb

$(CTS_DIR)/inputs.sha: $(BUILD)/place/hdr_recon.odb flow/cts.tcl $(BACKEND_TCL) FORCE
	$(call stamp,$(PLATFORM_DIR))

$(CTS_DIR)/hdr_recon.odb: $(CTS_DIR)/inputs.sha
	$(BACKEND_RUN) flow/cts.tcl > $(CTS_DIR)/cts.log 2>&1 || { tail -20 $(CTS_DIR)/cts.log; exit 1; }
	cat $(CTS_DIR)/summary.txt $(CTS_DIR)/clock_figures.txt

# ======================================================================
# Routing
# ======================================================================

route: $(ROUTE_DIR)/hdr_recon.odb

$(ROUTE_DIR)/inputs.sha: $(CTS_DIR)/hdr_recon.odb flow/route.tcl $(BACKEND_TCL) FORCE
	$(call stamp,$(PLATFORM_DIR))

$(ROUTE_DIR)/hdr_recon.odb: $(ROUTE_DIR)/inputs.sha
	$(BACKEND_RUN) flow/route.tcl > $(ROUTE_DIR)/route.log 2>&1 || { tail -20 $(ROUTE_DIR)/route.log; exit 1; }
	cat $(ROUTE_DIR)/summary.txt $(ROUTE_DIR)/clock_figures.txt

# ======================================================================
# ECO on the routed block
# ======================================================================

eco: $(ROUTE_DIR)/hdr_recon_eco.odb

$(ROUTE_DIR)/eco.sha: $(ROUTE_DIR)/hdr_recon.odb flow/eco.tcl flow/eco_shift.tcl $(SHIFT_SDC) $(BACKEND_TCL) FORCE
	$(call stamp,$(PLATFORM_DIR))

# The functional round, then a hold round with the shift constraints
$(ROUTE_DIR)/hdr_recon_eco.odb: $(ROUTE_DIR)/eco.sha
	$(BACKEND_RUN) flow/eco.tcl > $(ROUTE_DIR)/eco.log 2>&1 || { tail -20 $(ROUTE_DIR)/eco.log; exit 1; }
	grep '^eco:' $(ROUTE_DIR)/eco.log
	$(BACKEND_RUN) flow/eco_shift.tcl > $(ROUTE_DIR)/eco_shift.log 2>&1 || { tail -20 $(ROUTE_DIR)/eco_shift.log; exit 1; }
	grep '^eco shift:' $(ROUTE_DIR)/eco_shift.log

# ======================================================================
# Fill, checks and views
# ======================================================================

finish: $(FINAL_DIR)/hdr_recon.def

$(FINAL_DIR)/inputs.sha: $(ROUTE_DIR)/hdr_recon_eco.odb flow/finish.tcl $(BACKEND_TCL) FORCE
	$(call stamp,$(PLATFORM_DIR))

$(FINAL_DIR)/hdr_recon.def: $(FINAL_DIR)/inputs.sha
	$(BACKEND_RUN) flow/finish.tcl > $(FINAL_DIR)/finish.log 2>&1 || { tail -20 $(FINAL_DIR)/finish.log; exit 1; }
	cat $(FINAL_DIR)/summary.txt $(FINAL_DIR)/clock_figures.txt

gds: $(FINAL_DIR)/hdr_recon.gds

$(FINAL_DIR)/hdr_recon.gds: $(FINAL_DIR)/hdr_recon.def flow/gds_merge.py
	$(PIN) klayout -zz -r flow/gds_merge.py -rd def_file=$< -rd gds_file=$@ \
	    -rd platform=$(PLATFORM_DIR) -rd top=hdr_recon > $(FINAL_DIR)/gds.log 2>&1 || { tail -20 $(FINAL_DIR)/gds.log; exit 1; }
	tail -1 $(FINAL_DIR)/gds.log

# ======================================================================
# Hand-off views
# ======================================================================

VIEWS_DIR    ?= $(BUILD)/views
VIEW_CORNERS := SS TT FF
VIEW_RUN      = VIEWS_DIR=$(VIEWS_DIR) $(BACKEND_RUN)
FINAL_FILES  := $(addprefix $(FINAL_DIR)/hdr_recon.,odb def v spef gds)
VIEW_SCRIPTS := flow/views.tcl flow/view_corner.tcl flow/view_sdc.tcl flow/tech_rules.tcl \
                scripts/open_reserved_tracks.py scripts/pin_order.py scripts/check_tech_rules.py
TECH_LEF     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

.PHONY: views

views: $(VIEWS_DIR)/views_check.txt

# Hand-off SDC of each grade and mode, as name:source
VIEW_SDCS    := hdr_recon_func:$(GRADE_SDC_891) hdr_recon_shift:$(SHIFT_SDC) \
                hdr_recon_1g_func:$(GRADE_SDC_1G) hdr_recon_1g_shift:$(SHIFT_SDC)

$(VIEWS_DIR)/inputs.sha: $(FINAL_FILES) $(VIEW_SCRIPTS) $(GRADE_SDC_891) $(FUNC_SDC_FILES) $(SHIFT_SDC) FORCE
	$(call stamp,$(PLATFORM_DIR))

# LEF and one Liberty model a corner for both grades, the constraints of
# each grade and mode, the pin order, the rule script with its report,
# and the final layout's netlist, parasitics, DEF and GDS. The rule report goes out with whatever
# it finds, so only a missing report stops the views. The abstract covers
# all of M7, so the reserved tracks are opened in it afterwards.
$(VIEWS_DIR)/hdr_recon_SS.lib: $(VIEWS_DIR)/inputs.sha
	find $(VIEWS_DIR) -maxdepth 1 -type f ! -name inputs.sha -delete
	for corner in $(VIEW_CORNERS); do \
	    VIEW_CORNER=$$corner $(VIEW_RUN) flow/views.tcl > $(VIEWS_DIR)/views_$$corner.log 2>&1 \
	        || { tail -20 $(VIEWS_DIR)/views_$$corner.log; exit 1; }; \
	done
	python3 scripts/open_reserved_tracks.py $(VIEWS_DIR)/hdr_recon.lef --def $(FINAL_DIR)/hdr_recon.def --tech $(TECH_LEF)
	for view in $(VIEW_SDCS); do \
	    set -- $$(echo $$view | tr : ' '); \
	    VIEW_CORNER=SS VIEW_NAME=$$1 VIEW_SDC=$$2 $(VIEW_RUN) flow/view_sdc.tcl > $(VIEWS_DIR)/sdc_$$1.log 2>&1 \
	        || { tail -20 $(VIEWS_DIR)/sdc_$$1.log; exit 1; }; \
	done
	python3 scripts/pin_order.py $(FINAL_DIR)/hdr_recon.def --output $(VIEWS_DIR)/hdr_recon.pins
	cp flow/tech_rules.tcl $(VIEWS_DIR)/tech_rules.tcl
	python3 scripts/check_tech_rules.py $(FINAL_DIR)/hdr_recon.def --platform $(PLATFORM_DIR) \
	    --report $(VIEWS_DIR)/rules_report.txt > $(VIEWS_DIR)/rules.log 2>&1 || true
	grep -E '^(PASS|FAIL) tech rules' $(VIEWS_DIR)/rules_report.txt
	cp $(FINAL_DIR)/hdr_recon.v $(FINAL_DIR)/hdr_recon.spef $(FINAL_DIR)/hdr_recon.def $(FINAL_DIR)/hdr_recon.gds $(VIEWS_DIR)/

# The views held against each other, and the model's port arcs against
# the block's own timing at SS.
$(VIEWS_DIR)/views_check.txt: $(VIEWS_DIR)/hdr_recon_SS.lib scripts/port_timing.tcl scripts/check_views.py
	VIEW_CORNER=SS $(VIEW_RUN) scripts/port_timing.tcl > $(VIEWS_DIR)/port_timing.log 2>&1 \
	    || { tail -20 $(VIEWS_DIR)/port_timing.log; exit 1; }
	python3 scripts/check_views.py --views $(VIEWS_DIR) --def $(FINAL_DIR)/hdr_recon.def \
	    --timing $(VIEWS_DIR)/port_timing.log --tech $(TECH_LEF) > $@ || { cat $@; exit 1; }
	cat $@
