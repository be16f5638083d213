# ----------------------------------------------------------------------
# tools.mk
# How each stage calls its tool
# ----------------------------------------------------------------------

# ======================================================================
# Threads
# ======================================================================

# Tools run eight threads, so that a run repeats exactly, pinned to the
# core set of their run slot: slot 0 (the default) takes cores 0 to 7 and
# slot 1 takes cores 8 up to the machine's last, so that two runs side by
# side, each with its own BUILD, never share a core. CPUS overrides both.
THREADS  ?= 8
RUN_SLOT ?= 0
LAST_CPU := $(shell echo $$(( $$(nproc --all) - 1 )))
SLOT_CPUS_0 := 0-7
SLOT_CPUS_1 := 8-$(LAST_CPU)
CPUS     ?= $(SLOT_CPUS_$(RUN_SLOT))
ifeq ($(strip $(CPUS)),)
$(error RUN_SLOT $(RUN_SLOT) has no core set; use 0 or 1)
endif
PIN      := taskset -c $(CPUS)

# ======================================================================
# Tools
# ======================================================================

SYNTH   := $(PIN) gatesyn
PNR     := $(PIN) laypnr -exit
SIM     := $(PIN) poppy sim
EQUIV   := $(PIN) eqcheck

# Versions that the base-layer digest records, without the tools' names
ROUTER_VERSION = $(shell laypnr -version 2>&1 | head -1 | sed 's/ laypnr//')
SYNTH_VERSION  = $(shell gatesyn --version 2>&1 | head -1 | sed 's/^gatesyn //')

# ======================================================================
# Stage commands
# ======================================================================

# Synthesis takes its files and settings from the environment, and its
# last note gives cells, area and slack.
define SYNTH_RUN
	PLATFORM_DIR=$(PLATFORM_DIR) RTL_FILES="$(RTL_FILES)" SDC_FILE=$(FUNC_SDC) \
	    SYNTH_DIR=$(BUILD)/syn SYNTH_THREADS=$(THREADS) \
	    $(SYNTH) tools/synth.tcl > $(BUILD)/syn/synth.log 2>&1 || { tail -20 $(BUILD)/syn/synth.log; exit 1; }
	grep 'FLOW-040' $(BUILD)/syn/synth.log
endef

# Layout stages run one script each on the database of the stage before.
# The routing stages source the router's hooks named here.
ROUTER_HOOKS := tools/trunk_layers.tcl tools/tie_layers.tcl
PNR_RUN = TRUNK_HOOK=tools/trunk_layers.tcl TIE_HOOK=tools/tie_layers.tcl PLATFORM_DIR=$(PLATFORM_DIR) FLOW_SDC=$(FUNC_SDC) BUILD=$(BUILD) \
          OUTLINE_FILE=$(OUTLINE_FILE) \
          SYNTH_NETLIST=$(BUILD)/syn/hdr_recon.v FLOORPLAN_DIR=$(BUILD)/floorplan \
          PDN_DIR=$(BUILD)/floorplan PLACE_DIR=$(BUILD)/place SHIFT_SDC=$(SHIFT_SDC) DETAILED_PLACEMENT=$(DETAILED_PLACEMENT) \
          $(PNR)

# ======================================================================
# Equivalence
# ======================================================================

# The checker refuses inputs in its working folder, so they go one folder
# below it. The proof has two steps: the RTL against the synthesized
# netlist, guided by the stages of synthesis, then that netlist against
# the placed one register by register. Both sides lose scan_out, which
# the chains drive only after stitching, the placed netlist loses its
# spare flops, which have no partner, and both jobs take THREADS.
EQ_DIR := $(BUILD)/eq
EQ_LIBS := $(addprefix $(PLATFORM_DIR)/lib/NLDM/, \
    asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
    asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
    asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
    asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz \
    asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz \
    asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
    fakeram_256x128.lib fakeram_256x64.lib fakeregfile_128x64.lib)

EQ_LIB_COPIES := $(patsubst %.gz,%,$(addprefix $(EQ_DIR)/in/lib/,$(notdir $(EQ_LIBS))))

define EQUIV_RUN
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in/lib
	for lib in $(EQ_LIBS); do \
	    case $$lib in *.gz) zcat $$lib ;; *) cat $$lib ;; esac > $(EQ_DIR)/in/lib/$$(basename $$lib .gz); \
	done
	$(SYNTH) ref --top hdr_recon $(addprefix --lib ,$(EQ_LIB_COPIES)) --remove-port scan_out \
	    -o $(EQ_DIR)/in/ref.v $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1
	python3 tools/remove_port.py scan_out $(BUILD)/syn/hdr_recon.v $(EQ_DIR)/in/syn.v
	python3 tools/remove_port.py scan_out $(1) $(EQ_DIR)/net_ports.v
	python3 scripts/drop_spare_flops.py $(EQ_DIR)/net_ports.v $(EQ_DIR)/in/net.v
	cp -r $(BUILD)/syn/stages $(EQ_DIR)/in/stages
	{ cat tools/hdr_recon_layout.eq.yaml; echo 'threads: $(THREADS)'; } > $(EQ_DIR)/layout.yaml
	{ cat tools/hdr_recon.eq.yaml; echo 'threads: $(THREADS)'; } > $(EQ_DIR)/rtl.yaml
	cd $(EQ_DIR) && $(EQUIV) --config layout.yaml > layout.log 2>&1; status=$$?; tail -1 layout.log; exit $$status
	cd $(EQ_DIR) && $(EQUIV) --config rtl.yaml > rtl.log 2>&1; status=$$?; tail -1 rtl.log; exit $$status
endef
