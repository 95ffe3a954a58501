# ----------------------------------------------------------------------------
# selects.mk : chip selects of unprovisioned banks
# ----------------------------------------------------------------------------

# ---------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------

SELECTS_DIR     ?= build/selects
SELECTS_THREADS ?= 3
SELECTS_BENCH   ?= tb/vcat_ddc_tb_pkg.sv tb/vcat_ddc_tb.sv
SELECTS_RUNS    ?= idle quarter

# RTL files and the testbench period come from design.json, as in sign-off
SELECTS_RTL       := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SELECTS_PERIOD_NS := $(shell python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")

# Kit models of the macro and the clock gate cell are read where they lie
SELECTS_KIT_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SELECTS_MODELS  = $(SELECTS_KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
                  $(SELECTS_KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                  $(SELECTS_KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                  $(SELECTS_KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_udp.v

SELECTS_SIM = $(SELECTS_DIR)/obj/selects_bench

.PHONY: unprovisioned-selects

# ---------------------------------------------------------------
# Testbench with the chip-select watch
# ---------------------------------------------------------------

# Same Verilator options as the sign-off bench, plus the define that binds
# the watch into every macro
$(SELECTS_SIM): $(wildcard $(SELECTS_MODELS)) $(SELECTS_RTL) $(SELECTS_BENCH) design.json
	@mkdir -p $(SELECTS_DIR)
	@for model in $(SELECTS_MODELS); do \
	  test -r $$model || { echo "UNPROVISIONED SELECTS FAIL: model $$model cannot be read"; exit 1; }; \
	done
	verilator --binary -j $(SELECTS_THREADS) --timescale 1ns/1ps \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
	  -DFUNCTIONAL -DUNIT_DELAY= -DVCAT_DDC_SELECT_WATCH \
	  --x-initial unique --x-assign unique --output-split-cfuncs 1000 \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  --top-module vcat_ddc_tb --Mdir $(SELECTS_DIR)/obj --prefix Vselects -o selects_bench \
	  -Itb -Irtl $(addprefix -v ,$(SELECTS_MODELS)) $(SELECTS_RTL) $(SELECTS_BENCH) \
	  > $(SELECTS_DIR)/build.log 2>&1 || { tail -20 $(SELECTS_DIR)/build.log; \
	  echo "UNPROVISIONED SELECTS FAIL: testbench not built, see $(SELECTS_DIR)/build.log"; exit 1; }

# ---------------------------------------------------------------
# Idle and quarter-load runs
# ---------------------------------------------------------------

unprovisioned-selects: $(SELECTS_SIM)
	@bash scripts/selects/run_selects.sh $(SELECTS_SIM) $(SELECTS_DIR) $(SELECTS_PERIOD_NS) $(SELECTS_RUNS)
