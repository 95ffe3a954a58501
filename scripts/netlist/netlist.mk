# ----------------------------------------------------------------------------
# netlist.mk : scan, reset and BIST simulations of the signed netlist
# ----------------------------------------------------------------------------

NETLIST         ?= $(FLOW_SIGNED)/vcat_ddc.v
NETLIST_DIR     ?= build/netlist
BIST_FAULT_BANK ?= 5
BIST_FAULT_BIT  ?= 17

# The macro name, chain count and LEFs come from the flow settings
NETLIST_SCRIPTS   = scripts/netlist
NETLIST_KIT_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
NETLIST_LEFS      = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)

# Kit models are read where they lie. Only the run-time copies below are
# written, into the build folder.
NETLIST_CELLS     = $(NETLIST_DIR)/models/sg13g2_stdcell.v
NETLIST_MODELS    = $(NETLIST_CELLS) $(NETLIST_KIT_CELLS)/sg13g2_udp.v $(SRAM_DIR)/verilog/$(SRAM_MACRO).v
NETLIST_SRAM_CORE = $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
NETLIST_RUN       = bash $(NETLIST_SCRIPTS)/run_sim.sh

.PHONY: netlist-checks scan-shift reset-four-state netlist-bist

netlist-checks: scan-shift reset-four-state netlist-bist

# ---------------------------------------------------------------
# Cell models
# ---------------------------------------------------------------

# Flip-flops get a 0.1 ns clock-to-output delay, so that flops behind a
# clock gate or tree buffer sample the old value
$(NETLIST_CELLS): $(NETLIST_SCRIPTS)/cell_models.tcl $(NETLIST_KIT_CELLS)/sg13g2_stdcell.v
	tclsh $(NETLIST_SCRIPTS)/cell_models.tcl $(NETLIST_KIT_CELLS)/sg13g2_stdcell.v $@ 0.1

# ---------------------------------------------------------------
# Scan shift through every chain
# ---------------------------------------------------------------

scan-shift: $(NETLIST_CELLS)
	@mkdir -p $(NETLIST_DIR)/scan_shift
	@NETLIST=$(NETLIST) CHAIN_REPORT=$(NETLIST_DIR)/scan_shift/scan_chains.rpt SCAN_CHAINS=$(SCAN_CHAINS) \
	  CHAIN_LEFS="$(NETLIST_LEFS)" openroad -no_init -no_splash -exit -threads 1 $(NETLIST_SCRIPTS)/scan_chains.tcl \
	  > $(NETLIST_DIR)/scan_shift/scan_chains.log 2>&1; status=$$?; \
	  grep -E '^(Error|SCAN CHAINS)' $(NETLIST_DIR)/scan_shift/scan_chains.log; \
	  test $$status -eq 0 || { echo "SCAN SHIFT FAIL: chains not traced, see $(NETLIST_DIR)/scan_shift/scan_chains.log"; exit 1; }
	@$(NETLIST_RUN) "SCAN SHIFT" $(NETLIST_DIR)/scan_shift scan_shift_tb "+chains=$(NETLIST_DIR)/scan_shift/scan_chains.rpt" \
	  $(NETLIST_SCRIPTS)/scan_shift_tb.sv $(NETLIST) $(NETLIST_MODELS) $(NETLIST_SRAM_CORE)

# ---------------------------------------------------------------
# Four-state reset
# ---------------------------------------------------------------

reset-four-state: $(NETLIST_CELLS)
	@$(NETLIST_RUN) "RESET FOUR-STATE" $(NETLIST_DIR)/reset_four_state reset_tb "" \
	  $(NETLIST_SCRIPTS)/reset_tb.sv $(NETLIST) $(NETLIST_MODELS) $(NETLIST_SRAM_CORE)

# ---------------------------------------------------------------
# Memory BIST, fault-free and with a stuck bit
# ---------------------------------------------------------------

# Both runs go in parallel, each for about 20,500 cycles. The second must
# flag exactly the faulty bank.
netlist-bist: $(NETLIST_CELLS)
	@mkdir -p $(NETLIST_DIR)/netlist_bist
	@tclsh $(NETLIST_SCRIPTS)/sram_fault.tcl $(NETLIST_SRAM_CORE) $(NETLIST_DIR)/netlist_bist/fault/models \
	  bist_tb $(BIST_FAULT_BANK) $(BIST_FAULT_BIT)
	@$(NETLIST_RUN) "NETLIST BIST" $(NETLIST_DIR)/netlist_bist/clean bist_tb "" \
	  $(NETLIST_SCRIPTS)/bist_tb.sv $(NETLIST) $(NETLIST_MODELS) $(NETLIST_SRAM_CORE) \
	  > $(NETLIST_DIR)/netlist_bist/clean.out 2>&1 & clean=$$!; \
	$(NETLIST_RUN) "NETLIST BIST FAULT" $(NETLIST_DIR)/netlist_bist/fault "bist_tb sram_fault_site" \
	  "+fault_bank=$(BIST_FAULT_BANK) +fault_bit=$(BIST_FAULT_BIT)" \
	  $(NETLIST_SCRIPTS)/bist_tb.sv $(NETLIST) $(NETLIST_MODELS) \
	  $(NETLIST_DIR)/netlist_bist/fault/models/sram_core_stuck.v $(NETLIST_DIR)/netlist_bist/fault/models/sram_fault_site.v \
	  > $(NETLIST_DIR)/netlist_bist/fault.out 2>&1 & fault=$$!; \
	wait $$clean; clean_status=$$?; wait $$fault; fault_status=$$?; \
	cat $(NETLIST_DIR)/netlist_bist/clean.out $(NETLIST_DIR)/netlist_bist/fault.out; \
	test $$clean_status -eq 0 -a $$fault_status -eq 0
