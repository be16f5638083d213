# ----------------------------------------------------------------------
# sim.mk
# Simulator calls of the scan and four-state checks
# ----------------------------------------------------------------------

# ======================================================================
# Cell models
# ======================================================================

# The kit models only the RVT cells. The LVT and SLVT cells behave the
# same, so each model file is copied with the Vt suffix renamed. Every
# flop and latch output also gets 10 ps of delay: the simulation runs
# without specify blocks, and with a zero-delay Q a flop behind a clock
# gate, whose edge comes a few delta cycles later, would take the value
# that its predecessor in the chain has just launched.
CELL_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS    := $(addprefix $(CELL_MODEL_DIR)/, \
    asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
    asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v \
    asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
SIM_CELLS      := $(BUILD)/sim/cells.v
MACRO_MODELS   := sim/fakeram_256x128.sv sim/fakeram_256x64.sv sim/fakeregfile_128x64.sv
RTL_CELLS      := sim/ICGx1_ASAP7_75t_R.sv sim/TIEHIx1_ASAP7_75t_L.sv sim/TIELOx1_ASAP7_75t_L.sv

$(SIM_CELLS): $(CELL_MODELS)
	mkdir -p $(dir $@)
	for vt in R L SL; do \
	    for model in $(CELL_MODELS); do \
	        sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" \
	            -e 's/^\(\s*\)buf (\(QN\?\), /\1buf #0.01 (\2, /' $$model; \
	    done; \
	done > $@

# ======================================================================
# Scan shift
# ======================================================================

# $(1) netlist, $(2) chain table, $(3) log
define SCAN_SIM
	$(SIM) --top hdr_scan_tb --timescale 1ns/1ps -nospecify --seed 1 \
	    $(SIM_CELLS) $(MACRO_MODELS) $(1) tests/scan/hdr_scan_tb.sv +chains=$(2) > $(3) 2>&1; \
	status=$$?; grep -E '^(chain|PASS|FAIL)' $(3); \
	grep -q '^PASS scan shift' $(3) && exit $$status || exit 1
endef

# ======================================================================
# Four-state check
# ======================================================================

# $(1) name, $(2) design files, $(3) log. The netlist starts from X, as
# does the RTL.
define XCHECK_SIM
	$(SIM) --top hdr_xcheck_tb --timescale 1ns/1ps -nospecify --seed 1 \
	    $(2) tests/xcheck/hdr_xcheck_tb.sv > $(3) 2>&1; \
	status=$$?; grep '^unknown' $(3) | head -3; \
	sed -n 's/^XCHECK \(PASS\|FAIL\): /\1 four-state $(1): /p' $(3) | grep . || echo "FAIL four-state $(1): no result in $(3)"; \
	grep -q '^XCHECK PASS' $(3) && exit $$status || exit 1
endef

# ======================================================================
# Testbench build for the NoC sweep
# ======================================================================

# The same sources and options as the sign-off bench, read from
# design.json, with the project's own clock-gate model.
BENCH_DIR     := $(BUILD)/sweep
BENCH_EXE     := $(BENCH_DIR)/obj/bench
BENCH_SOURCES := $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
BENCH_THREADS ?= 3

$(BENCH_EXE): $(MACRO_MODELS) $(RTL_CELLS) $(BENCH_SOURCES) design.json
	rm -rf $(BENCH_DIR)/obj
	mkdir -p $(BENCH_DIR)
	$(PIN) poppy verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j $(BENCH_THREADS) \
	    --Mdir $(BENCH_DIR)/obj --top-module hdr_recon_tb -o bench \
	    $(MACRO_MODELS) $(RTL_CELLS) $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	    || { tail -20 $(BENCH_DIR)/build.log; exit 1; }

# ======================================================================
# Testbench runs outside sign-off
# ======================================================================

# $(1) name, $(2) test and plusargs, $(3) log. The testbench runs on the
# RTL with the macro models, in four states as the other checks do.
BENCH_FILES := tb/hdr_fabric_driver.sv tb/hdr_noc_model.sv tb/hdr_noc_checker.sv tb/hdr_recon_tb.sv

define BENCH_SIM
	$(SIM) --top hdr_recon_tb --timescale 1ns/1ps --seed 1 \
	    $(RTL_FILES) $(RTL_CELLS) $(MACRO_MODELS) $(BENCH_FILES) $(2) +period_ns=1.122 > $(3) 2>&1; \
	status=$$?; grep '^ERROR' $(3) | head -5; \
	if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(3))" = "BENCH PASS" ]; then exit 0; fi; \
	if grep -q '^BENCH FAIL' $(3); then sed -n 's/^BENCH FAIL: /FAIL $(1): /p' $(3); \
	else echo "FAIL $(1): simulator exit $$status without a verdict (see $(3))"; fi; exit 1
endef
