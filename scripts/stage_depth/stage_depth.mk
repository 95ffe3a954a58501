# ----------------------------------------------------------------------------
# stage_depth.mk : burst, drain and RS-Ack hold tests by STAGE_DEPTH
# ----------------------------------------------------------------------------

# ---------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------

STAGE_DEPTH_DIR     ?= build/stage_depth
STAGE_DEPTH_THREADS ?= 3
STAGE_DEPTH_VALUES  ?= 1 2 4
STAGE_DEPTH_BENCH   ?= tb/vcat_ddc_tb_pkg.sv tb/vcat_ddc_tb.sv

# RTL files and the testbench period come from design.json, as in sign-off
STAGE_DEPTH_RTL       := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
STAGE_DEPTH_PERIOD_NS := $(shell python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")

# Kit models of the macro and the clock gate cell are read where they lie
STAGE_DEPTH_KIT_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref
STAGE_DEPTH_MODELS  = $(STAGE_DEPTH_KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
                      $(STAGE_DEPTH_KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                      $(STAGE_DEPTH_KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                      $(STAGE_DEPTH_KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_udp.v

STAGE_DEPTH_SIMS = $(foreach depth,$(STAGE_DEPTH_VALUES),$(STAGE_DEPTH_DIR)/depth_$(depth)/bench)

.PHONY: stage-depth

# ---------------------------------------------------------------
# Testbench at each depth
# ---------------------------------------------------------------

# Same Verilator options as the sign-off bench. The define sets the dut's
# STAGE_DEPTH, and without it the dut is instantiated with no override.
$(STAGE_DEPTH_DIR)/depth_%/bench: $(wildcard $(STAGE_DEPTH_MODELS)) $(STAGE_DEPTH_RTL) $(STAGE_DEPTH_BENCH) design.json
	@mkdir -p $(STAGE_DEPTH_DIR)/depth_$*
	@for model in $(STAGE_DEPTH_MODELS); do \
	  test -r $$model || { echo "STAGE DEPTH FAIL: model $$model cannot be read"; exit 1; }; \
	done
	verilator --binary -j $(STAGE_DEPTH_THREADS) --timescale 1ns/1ps \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
	  -DFUNCTIONAL -DUNIT_DELAY= -DVCAT_DDC_STAGE_DEPTH=$* \
	  --x-initial unique --x-assign unique --output-split-cfuncs 1000 \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  --top-module vcat_ddc_tb --Mdir $(STAGE_DEPTH_DIR)/depth_$*/obj --prefix Vdepth -o ../bench \
	  -Itb -Irtl $(addprefix -v ,$(STAGE_DEPTH_MODELS)) $(STAGE_DEPTH_RTL) $(STAGE_DEPTH_BENCH) \
	  > $(STAGE_DEPTH_DIR)/depth_$*/build.log 2>&1 || { tail -20 $(STAGE_DEPTH_DIR)/depth_$*/build.log; \
	  echo "STAGE DEPTH FAIL: testbench at STAGE_DEPTH $* not built, see $(STAGE_DEPTH_DIR)/depth_$*/build.log"; exit 1; }

# ---------------------------------------------------------------
# Burst, drain and RS-Ack hold runs
# ---------------------------------------------------------------

stage-depth: $(STAGE_DEPTH_SIMS)
	@bash scripts/stage_depth/run_stage_depth.sh $(STAGE_DEPTH_DIR) $(STAGE_DEPTH_PERIOD_NS) $(STAGE_DEPTH_VALUES)
