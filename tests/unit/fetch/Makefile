# ----------------------------------------------------------------------
# Makefile
# Fetch and write-back unit test
# ----------------------------------------------------------------------

ROOT  := ../../..
BUILD ?= $(ROOT)/build/fetch

VERILATOR_FLAGS := --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -O2
IVERILOG_FLAGS  := -g2012

RTL_FILES := $(ROOT)/sim/ICGx1_ASAP7_75t_R.sv \
             $(ROOT)/rtl/hdr_cg.sv \
             $(ROOT)/rtl/hdr_walk.sv \
             $(ROOT)/rtl/hdr_fetch_ostage.sv \
             $(ROOT)/rtl/hdr_fetch_strip.sv \
             $(ROOT)/rtl/hdr_fetch_lwalk.sv \
             $(ROOT)/rtl/hdr_fetch_twalk.sv \
             $(ROOT)/rtl/hdr_fetch_vwalk.sv \
             $(ROOT)/rtl/hdr_fetch_vbeat.sv \
             $(ROOT)/rtl/hdr_fetch_ar.sv \
             $(ROOT)/rtl/hdr_fetch_r.sv \
             $(ROOT)/rtl/hdr_fetch_w.sv \
             $(ROOT)/rtl/hdr_fetch.sv

# Modules that the files below do not hold are found by name in rtl/ and sim/
STATUS_FILES := $(RTL_FILES) \
                $(ROOT)/sim/TIEHIx1_ASAP7_75t_L.sv \
                $(ROOT)/sim/TIELOx1_ASAP7_75t_L.sv \
                $(ROOT)/rtl/hdr_revision.sv \
                $(ROOT)/rtl/hdr_rst_sync.sv \
                $(ROOT)/rtl/hdr_clkrst.sv \
                $(ROOT)/rtl/hdr_regs.sv

.PHONY: all fetch reset status clean

all: fetch reset status

fetch:
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --top-module hdr_fetch_tb --Mdir $(BUILD)/tb $(RTL_FILES) hdr_fetch_tb.sv
	$(BUILD)/tb/Vhdr_fetch_tb | tee $(BUILD)/fetch.log
	grep -q '^PASS' $(BUILD)/fetch.log

reset:
	mkdir -p $(BUILD)
	iverilog $(IVERILOG_FLAGS) -s hdr_fetch_xtb -o $(BUILD)/xtb $(RTL_FILES) hdr_fetch_xtb.sv
	vvp -n $(BUILD)/xtb | tee $(BUILD)/reset.log
	grep -q '^PASS' $(BUILD)/reset.log

status:
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) -y $(ROOT)/rtl -y $(ROOT)/sim --top-module hdr_status_tb --Mdir $(BUILD)/status $(STATUS_FILES) hdr_status_tb.sv
	$(BUILD)/status/Vhdr_status_tb | tee $(BUILD)/status.log
	grep -q '^PASS' $(BUILD)/status.log

clean:
	rm -rf $(BUILD)
