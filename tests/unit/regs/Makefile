# ----------------------------------------------------------------------
# Makefile
# Register block and clock-reset unit tests
# ----------------------------------------------------------------------

ROOT  := ../../..
BUILD ?= $(ROOT)/build/unit/regs

VERILATOR_FLAGS := --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -O2

REGS_FILES   := $(ROOT)/sim/ICGx1_ASAP7_75t_R.sv \
                $(ROOT)/sim/TIEHIx1_ASAP7_75t_L.sv \
                $(ROOT)/sim/TIELOx1_ASAP7_75t_L.sv \
                $(ROOT)/rtl/hdr_revision.sv \
                $(ROOT)/rtl/hdr_cg.sv \
                $(ROOT)/rtl/hdr_rst_sync.sv \
                $(ROOT)/rtl/hdr_sync.sv \
                $(ROOT)/rtl/hdr_clkrst.sv \
                $(ROOT)/rtl/hdr_regs.sv \
                hdr_regs_tb.sv

CLKRST_FILES := $(ROOT)/sim/ICGx1_ASAP7_75t_R.sv \
                $(ROOT)/rtl/hdr_cg.sv \
                $(ROOT)/rtl/hdr_rst_sync.sv \
                $(ROOT)/rtl/hdr_sync.sv \
                $(ROOT)/rtl/hdr_clkrst.sv \
                hdr_clkrst_tb.sv

.PHONY: all regs clkrst clean

all: regs clkrst

regs:
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --top-module hdr_regs_tb --Mdir $(BUILD)/regs $(REGS_FILES)
	$(BUILD)/regs/Vhdr_regs_tb | tee $(BUILD)/regs.log
	grep -q '^PASS' $(BUILD)/regs.log

clkrst:
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --top-module hdr_clkrst_tb --Mdir $(BUILD)/clkrst $(CLKRST_FILES)
	$(BUILD)/clkrst/Vhdr_clkrst_tb | tee $(BUILD)/clkrst.log
	grep -q '^PASS' $(BUILD)/clkrst.log

clean:
	rm -rf $(BUILD)
