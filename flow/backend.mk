# ----------------------------------------------------------------------
# backend.mk
# Clock tree, routing, ECO, fill and GDS of hdr_recon
# ----------------------------------------------------------------------

CTS_DIR   := $(BUILD)/cts
ROUTE_DIR := $(BUILD)/route
FINAL_DIR := $(BUILD)/final

BACKEND_TCL := flow/corners.tcl flow/report.tcl flow/settings.tcl flow/tech_rules.tcl $(FUNC_SDC) $(ROUTER_HOOKS)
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

$(ROUTE_DIR)/eco.sha: $(ROUTE_DIR)/hdr_recon.odb flow/eco.tcl $(BACKEND_TCL) FORCE
	$(call stamp,$(PLATFORM_DIR))

$(ROUTE_DIR)/hdr_recon_eco.odb: $(ROUTE_DIR)/eco.sha
	$(BACKEND_RUN) flow/eco.tcl > $(ROUTE_DIR)/eco.log 2>&1 || { tail -20 $(ROUTE_DIR)/eco.log; exit 1; }
	grep '^eco:' $(ROUTE_DIR)/eco.log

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

VIEWS_DIR := $(BUILD)/views

.PHONY: views

# LEF, one Liberty view a corner, and the netlist, parasitics, SDC and GDS
# of the final layout, gathered in one folder.
views: $(VIEWS_DIR)/hdr_recon_SS.lib

$(VIEWS_DIR)/hdr_recon_SS.lib: $(FINAL_DIR)/hdr_recon.gds flow/views.tcl
	mkdir -p $(VIEWS_DIR)
	for corner in FF TT SS; do \
	    VIEW_CORNER=$$corner VIEWS_DIR=$(VIEWS_DIR) $(BACKEND_RUN) flow/views.tcl > $(VIEWS_DIR)/$$corner.log 2>&1 \
	        || { tail -20 $(VIEWS_DIR)/$$corner.log; exit 1; }; \
	done
	cp $(FINAL_DIR)/hdr_recon.v $(FINAL_DIR)/hdr_recon.spef $(FINAL_DIR)/hdr_recon.sdc $(FINAL_DIR)/hdr_recon.gds $(VIEWS_DIR)/
	cp $(FINAL_DIR)/hdr_recon.def $(VIEWS_DIR)/hdr_recon.def
	ls $(VIEWS_DIR)
