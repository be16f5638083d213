# ----------------------------------------------------------------------
# eco_equiv.mk
# Equivalence of a metal-only change
# ----------------------------------------------------------------------

# The patched RTL against its synthesis, then that synthesis against the
# changed layout's netlist register by register. The used spare flop is
# kept under the name of the register that it implements; the unused
# spares are left out as in EQUIV_RUN.
R13_EQ_DIR     ?= $(R13_DIR)/eq
R13_EQ_COPIES   = $(patsubst %.gz,%,$(addprefix $(R13_EQ_DIR)/in/lib/,$(notdir $(EQ_LIBS))))
R13_FLOP_GATE  ?= err_flop
R13_REGISTER   ?= u_regs.err_irq_en_n
R13_NETLIST    ?= $(R13_DIR)/metal_eco/hdr_recon.v

# $(1): extra options of the spare removal, $(2): expected outcome (pass or fail)
define R13_EQUIV_RUN
	rm -rf $(R13_EQ_DIR) && mkdir -p $(R13_EQ_DIR)/in/lib
	for lib in $(EQ_LIBS); do \
	    case $$lib in *.gz) zcat $$lib ;; *) cat $$lib ;; esac > $(R13_EQ_DIR)/in/lib/$$(basename $$lib .gz); \
	done
	$(SYNTH) ref --top hdr_recon $(addprefix --lib ,$(R13_EQ_COPIES)) --remove-port scan_out \
	    -o $(R13_EQ_DIR)/in/ref.v $(R13_RTL) > $(R13_EQ_DIR)/ref.log 2>&1
	python3 tools/remove_port.py scan_out $(R13_DIR)/syn/hdr_recon.v $(R13_EQ_DIR)/in/syn.v
	python3 tools/remove_port.py scan_out $(R13_NETLIST) $(R13_EQ_DIR)/net_ports.v
	spare=$$(awk '$$1 == "spare" && $$2 == "$(R13_FLOP_GATE)" {print $$3}' $(R13_DIR)/metal_eco/plan.txt); \
	register=$$(grep -o '\\$(R13_REGISTER)[$$][^ ]*' $(R13_EQ_DIR)/in/syn.v | head -1 | cut -c2-); \
	test -n "$$spare" -a -n "$$register" || { echo "r13 equivalence: no spare or register for $(R13_FLOP_GATE)"; exit 1; }; \
	python3 scripts/drop_spare_flops.py $(R13_EQ_DIR)/net_ports.v $(R13_EQ_DIR)/in/net.v \
	    --pair "$$spare=$$register" $(if $(1),$(1) $$spare)
	cp -r $(R13_DIR)/syn/stages $(R13_EQ_DIR)/in/stages
	{ cat tools/hdr_recon_layout.eq.yaml; echo 'threads: $(THREADS)'; } > $(R13_EQ_DIR)/layout.yaml
	{ cat tools/hdr_recon.eq.yaml; echo 'threads: $(THREADS)'; } > $(R13_EQ_DIR)/rtl.yaml
	cd $(R13_EQ_DIR) && $(EQUIV) --config layout.yaml > layout.log 2>&1; status=$$?; tail -1 layout.log; \
	    if [ "$(2)" = fail ]; then \
	        if [ $$status -eq 1 ]; then echo "r13 equivalence: the broken copy is refused, as it must be"; exit 0; fi; \
	        echo "r13 equivalence: the broken copy was not refused (exit $$status)"; exit 1; \
	    fi; exit $$status
	$(if $(filter pass,$(2)),cd $(R13_EQ_DIR) && $(EQUIV) --config rtl.yaml > rtl.log 2>&1; status=$$?; tail -1 rtl.log; exit $$status)
endef

.PHONY: r13-equiv r13-equiv-fault

r13-equiv: $(R13_DIR)/syn/hdr_recon.v
	$(call R13_EQUIV_RUN,,pass)

# The same proof with the used flop's D cut from its logic must fail
r13-equiv-fault: $(R13_DIR)/syn/hdr_recon.v
	$(MAKE) --no-print-directory R13_EQ_DIR=$(R13_DIR)/eq_fault r13-equiv-fault-run

.PHONY: r13-equiv-fault-run
r13-equiv-fault-run:
	$(call R13_EQUIV_RUN,--cut-d,fail)
