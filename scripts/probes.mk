# ----------------------------------------------------------------------
# probes.mk
# Area, density, congestion and timing probes of a layout
# ----------------------------------------------------------------------

# A probe reads the layout in $(BUILD) and writes only to PROBE_DIR, so
# that a finished layout can be probed read only (BUILD=... PROBE_DIR=...).
PROBE_DIR  ?= $(BUILD)/probes
PROBE_LEFS := $(addprefix $(PLATFORM_DIR)/lef/, \
    asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
    fakeram_256x128.lef fakeram_256x64.lef fakeregfile_128x64.lef)

.PHONY: area-table density-map

# ======================================================================
# Area by kind
# ======================================================================

# The final layout where there is one, else the placed one. Give
# SIGNOFF_CELL_AREA (sign-off's cell_area_um2) to have the table compare.
AREA_STAGE ?= $(if $(wildcard $(BUILD)/final/hdr_recon.def),final,place)

area-table:
	@mkdir -p $(PROBE_DIR)
	@$(PIN) python3 scripts/area_table.py $(BUILD)/$(AREA_STAGE)/hdr_recon.def --netlist $(BUILD)/syn/hdr_recon.v \
	    --lef $(PROBE_LEFS) $(if $(SIGNOFF_CELL_AREA),--signoff-area $(SIGNOFF_CELL_AREA)) \
	    --tsv $(PROBE_DIR)/area_$(AREA_STAGE).tsv > $(PROBE_DIR)/area_$(AREA_STAGE).txt; \
	status=$$?; cat $(PROBE_DIR)/area_$(AREA_STAGE).txt; exit $$status

# ======================================================================
# Density by region
# ======================================================================

density-map:
	@mkdir -p $(PROBE_DIR)
	@$(PIN) python3 scripts/density_map.py $(BUILD)/place/hdr_recon.def --lef $(PROBE_LEFS) \
	    --png $(PROBE_DIR)/density.png --tsv $(PROBE_DIR)/density.tsv > $(PROBE_DIR)/density.txt; \
	status=$$?; cat $(PROBE_DIR)/density.txt; exit $$status

# ======================================================================
# Global-route overflow
# ======================================================================

.PHONY: congestion

congestion:
	@mkdir -p $(PROBE_DIR)
	@rm -f $(PROBE_DIR)/congestion*.rpt
	@THREADS=$(THREADS) PROBE_DIR=$(PROBE_DIR) $(PNR_RUN) scripts/congestion.tcl > $(PROBE_DIR)/congestion.log 2>&1 \
	    || { tail -20 $(PROBE_DIR)/congestion.log; exit 1; }
	@python3 scripts/congestion_regions.py $(BUILD)/place/hdr_recon.def --log $(PROBE_DIR)/congestion.log \
	    --reports $(PROBE_DIR) --lef $(PROBE_LEFS) > $(PROBE_DIR)/congestion.txt; \
	status=$$?; cat $(PROBE_DIR)/congestion.txt; exit $$status

# ======================================================================
# Timing at placement
# ======================================================================

.PHONY: placed-timing

placed-timing:
	@mkdir -p $(PROBE_DIR)
	@THREADS=$(THREADS) PROBE_DIR=$(PROBE_DIR) $(PNR_RUN) scripts/placed_timing.tcl > $(PROBE_DIR)/placed_timing.log 2>&1 \
	    || { tail -20 $(PROBE_DIR)/placed_timing.log; exit 1; }
	@grep -E '^(worst slack|tns|placed timing:)' $(PROBE_DIR)/placed_timing.log
	@{ python3 scripts/slack_classes.py $(PROBE_DIR)/placed_timing.tsv && echo && \
	   python3 scripts/slack_margin.py $(PROBE_DIR)/placed_timing.tsv; } > $(PROBE_DIR)/placed_timing.txt; \
	status=$$?; cat $(PROBE_DIR)/placed_timing.txt; exit $$status
