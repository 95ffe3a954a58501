# ----------------------------------------------------------------------------
# flow.mk : flow targets of vcat_ddc, synthesis to GDS
# ----------------------------------------------------------------------------

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
include flow/config.mk

FLOW_DIR            ?= build/flow
export FLOW_THREADS ?= 12
export FLOW_RESULTS  = $(abspath $(FLOW_DIR))/results/ihp-sg13g2/vcat_ddc/base
export FLOW_REPORTS  = $(abspath $(FLOW_DIR))/reports/ihp-sg13g2/vcat_ddc/base
export FLOW_LOGS     = $(abspath $(FLOW_DIR))/logs/ihp-sg13g2/vcat_ddc/base
export PLATFORM_DIR

OPENROAD     = openroad -no_init -no_splash -exit -threads $(FLOW_THREADS)
STAGE_COMMON = flow/scripts/load.tcl flow/scripts/wire_rc.tcl $(SDC_FILE)

# One OpenROAD session a stage, each writing its database and log. The
# stages time the functional mode. The clock tree stage also repairs hold
# in shift, from the shift constraints.
export SHIFT_SDC_FILE = $(CURDIR)/flow/constraints/vcat_ddc_shift.sdc

define stage
	@mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)
	$(OPENROAD) -log $(FLOW_LOGS)/$(1).log flow/scripts/$(2).tcl
endef

.PHONY: synth floorplan place cts route final handoff eco picture flow-ci clock-layers

# ---------------------------------------------------------------
# Synthesis through the flow scripts
# ---------------------------------------------------------------

$(FLOW_RESULTS)/1_synth.odb: $(VERILOG_FILES) $(SDC_FILE) flow/config.mk flow/scripts/synth.tcl
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(abspath $(FLOW_DIR)) NUM_CORES=$(FLOW_THREADS) synth

synth: $(FLOW_RESULTS)/1_synth.odb

# ---------------------------------------------------------------
# Scan replacement, floorplan and grid
# ---------------------------------------------------------------

$(FLOW_RESULTS)/2_1_scan.odb: $(FLOW_RESULTS)/1_synth.odb flow/scripts/scan_replace.tcl $(STAGE_COMMON)
	$(call stage,2_1_scan,scan_replace)

$(FLOW_RESULTS)/2_2_floorplan.odb: $(FLOW_RESULTS)/2_1_scan.odb flow/scripts/floorplan.tcl flow/scripts/pins.tcl $(STAGE_COMMON)
	$(call stage,2_2_floorplan,floorplan)

$(FLOW_RESULTS)/2_3_pdn.odb: $(FLOW_RESULTS)/2_2_floorplan.odb flow/scripts/pdn.tcl $(STAGE_COMMON)
	$(call stage,2_3_pdn,pdn)

floorplan: $(FLOW_RESULTS)/2_3_pdn.odb

# ---------------------------------------------------------------
# Placement
# ---------------------------------------------------------------

# Scan chains are stitched by location in a script named by
# POST_GLOBAL_PLACE_TCL, which the global placement stage sources.
$(FLOW_RESULTS)/3_1_global_place.odb: $(FLOW_RESULTS)/2_3_pdn.odb flow/scripts/global_place.tcl flow/scripts/clock_cells.tcl \
                                      $(STAGE_COMMON) $(POST_GLOBAL_PLACE_TCL)
	$(call stage,3_1_global_place,global_place)

$(FLOW_RESULTS)/3_2_detail_place.odb: $(FLOW_RESULTS)/3_1_global_place.odb flow/scripts/detail_place.tcl \
                                      flow/scripts/report_place.tcl $(STAGE_COMMON)
	$(call stage,3_2_detail_place,detail_place)
	$(call stage,3_3_report,report_place)

place: $(FLOW_RESULTS)/3_2_detail_place.odb

# ---------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------

# The tree, the passes over its delay strings and leaf buffers, the three
# passes over the port registers' clock pins, the macro clocks' taps on
# the finished tree and the repair run in sessions of their own, since the
# timer does not follow every edit that a stage makes in the database
$(FLOW_RESULTS)/4_1_cts.odb: $(FLOW_RESULTS)/3_2_detail_place.odb flow/scripts/cts.tcl flow/scripts/cts_delay.tcl \
                             flow/scripts/cts_ports.tcl flow/scripts/cts_macro.tcl flow/scripts/cts_repair.tcl \
                             flow/scripts/clock_cells.tcl $(STAGE_COMMON)
	$(call stage,4_0_tree,cts)
	for pass in 1 2 3 check; do \
	  DELAY_PASS=$$pass $(OPENROAD) -log $(FLOW_LOGS)/4_0_delay_$$pass.log flow/scripts/cts_delay.tcl || exit 1; \
	done
	for pass in 1 2 3; do \
	  PORT_PASS=$$pass PORT_PASSES=3 $(OPENROAD) -log $(FLOW_LOGS)/4_0_ports_$$pass.log flow/scripts/cts_ports.tcl || exit 1; \
	done
	$(OPENROAD) -log $(FLOW_LOGS)/4_0_macro.log flow/scripts/cts_macro.tcl
	$(call stage,4_1_cts,cts_repair)

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/4_1_cts.odb flow/scripts/shift_hold.tcl flow/scripts/report_cts.tcl \
                           $(SHIFT_SDC_FILE)
	SDC_FILE=$(SHIFT_SDC_FILE) $(OPENROAD) -log $(FLOW_LOGS)/4_2_shift_hold.log flow/scripts/shift_hold.tcl
	$(call stage,4_cts_report,report_cts)

cts: $(FLOW_RESULTS)/4_cts.odb

# ---------------------------------------------------------------
# Routing and hand-off views
# ---------------------------------------------------------------

export FLOW_FINAL = $(abspath $(FLOW_DIR))/final
export FLOW_ECO   = $(abspath $(FLOW_DIR))/eco
FLOW_OBJECTS      = $(abspath $(FLOW_DIR))/objects/ihp-sg13g2/vcat_ddc/base

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb flow/scripts/global_route.tcl $(STAGE_COMMON)
	$(call stage,5_1_grt,global_route)

$(FLOW_RESULTS)/5_2_route.odb: $(FLOW_RESULTS)/5_1_grt.odb flow/scripts/detail_route.tcl $(STAGE_COMMON)
	$(call stage,5_2_route,detail_route)

$(FLOW_FINAL)/vcat_ddc.odb: $(FLOW_RESULTS)/5_2_route.odb flow/scripts/final.tcl $(STAGE_COMMON)
	$(call stage,6_final,final)

# The platform's KLayout technology is copied with the LEF paths counted
# from the DEF's folder, since KLayout drops the vias of a DEF whose LEFs
# it cannot find. Those paths start from the real folder, so KLayout is
# given the DEF by its real path too: the build folder may be a link.
define stream
	@mkdir -p $(FLOW_OBJECTS) $(FLOW_LOGS)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/sg13g2.lyt --output $(FLOW_OBJECTS)/klayout_$(2).lyt \
	  --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS) \
	  --reference-dir $$(realpath $(1)) --map-files $(PLATFORM_DIR)/sg13g2.map
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_.*' klayout -zz \
	  -rd design_name=vcat_ddc -rd in_def=$$(realpath $(1)/vcat_ddc.def) \
	  -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(ADDITIONAL_GDS)" -rd seal_file= \
	  -rd out_file=$(1)/vcat_ddc.gds -rd tech_file=$(FLOW_OBJECTS)/klayout_$(2).lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_LOGS)/$(2).log 2>&1 || (tail $(FLOW_LOGS)/$(2).log; exit 1)
	tail -3 $(FLOW_LOGS)/$(2).log
endef

$(FLOW_FINAL)/vcat_ddc.gds: $(FLOW_FINAL)/vcat_ddc.odb
	$(call stream,$(FLOW_FINAL),6_gds)

route: $(FLOW_RESULTS)/5_2_route.odb

final: $(FLOW_FINAL)/vcat_ddc.gds

# ---------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------

# The signed database is the ECO stage's
export FLOW_SIGNED      = $(FLOW_ECO)
export FLOW_SIGNED_SPEF = $(FLOW_RESULTS)/7_eco.spef

HANDOFF_DIR ?= build/handoff
export HANDOFF_DIR := $(abspath $(HANDOFF_DIR))
HANDOFF_MODES   = func shift
HANDOFF_CORNERS = slow fast typ
HANDOFF_VIEWS   = $(HANDOFF_DIR)/vcat_ddc.gds $(HANDOFF_DIR)/vcat_ddc.lef \
                  $(HANDOFF_DIR)/vcat_ddc.v $(HANDOFF_DIR)/vcat_ddc_pg.v $(HANDOFF_DIR)/vcat_ddc_scan_chains.txt \
                  $(HANDOFF_DIR)/vcat_ddc_slow.lib $(HANDOFF_DIR)/vcat_ddc_fast.lib \
                  $(HANDOFF_DIR)/vcat_ddc_shift_slow.lib $(HANDOFF_DIR)/vcat_ddc_shift_fast.lib \
                  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/vcat_ddc_$(corner).spef) \
                  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/vcat_ddc_$(mode)_$(corner).sdc))

$(HANDOFF_DIR)/vcat_ddc.gds: $(FLOW_SIGNED)/vcat_ddc.gds
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

# Netlists
$(HANDOFF_DIR)/vcat_ddc.v: $(FLOW_SIGNED)/vcat_ddc.odb
	@mkdir -p $(HANDOFF_DIR)
	cp $(FLOW_SIGNED)/vcat_ddc.v $@

$(HANDOFF_DIR)/vcat_ddc_pg.v: $(FLOW_SIGNED)/vcat_ddc.odb flow/scripts/handoff_netlist.tcl
	@mkdir -p $(HANDOFF_DIR) $(FLOW_LOGS)
	$(OPENROAD) -log $(FLOW_LOGS)/8_handoff_netlist.log flow/scripts/handoff_netlist.tcl

$(HANDOFF_DIR)/vcat_ddc_scan_chains.txt: $(FLOW_SIGNED)/vcat_ddc.odb flow/scripts/handoff_scan.tcl
	@mkdir -p $(HANDOFF_DIR) $(FLOW_LOGS)
	$(OPENROAD) -log $(FLOW_LOGS)/8_handoff_scan.log flow/scripts/handoff_scan.tcl

# Parasitics by corner. Sign-off times the slow corner at maximum and the
# fast corner at minimum RC, which for this kit is the nominal extraction
# with every capacitance 12% up or down and resistance unchanged. The
# SPEF's capacitance unit carries that factor, so the values stay those of
# the ECO stage's own extraction.
HANDOFF_CAP_slow = 1.12
HANDOFF_CAP_fast = 0.88
HANDOFF_CAP_typ  = 1

$(HANDOFF_DIR)/vcat_ddc_%.spef: $(FLOW_SIGNED_SPEF)
	@mkdir -p $(HANDOFF_DIR)
	sed '1,20s/^\*C_UNIT 1 PF$$/*C_UNIT $(HANDOFF_CAP_$*) PF/' $< > $@
	grep -q '^\*C_UNIT $(HANDOFF_CAP_$*) PF$$' $@

# Constraints by mode and corner, with the port budgets as numbers
HANDOFF_SDC_DIR ?= flow/constraints

define handoff_sdc
	@mkdir -p $(HANDOFF_DIR) $(FLOW_LOGS)
	HANDOFF_MODE=$(1) HANDOFF_CORNER=$* HANDOFF_MODE_SDC=$(abspath $(HANDOFF_SDC_DIR))/vcat_ddc_$(1).sdc \
	  $(OPENROAD) -log $(FLOW_LOGS)/8_handoff_sdc_$(1)_$*.log flow/scripts/handoff_sdc.tcl
endef

$(HANDOFF_DIR)/vcat_ddc_func_%.sdc: $(HANDOFF_DIR)/vcat_ddc_%.spef $(HANDOFF_SDC_DIR)/vcat_ddc_func.sdc \
                                    flow/scripts/handoff_sdc.tcl $(FLOW_SIGNED)/vcat_ddc.odb
	$(call handoff_sdc,func)

$(HANDOFF_DIR)/vcat_ddc_shift_%.sdc: $(HANDOFF_DIR)/vcat_ddc_%.spef $(HANDOFF_SDC_DIR)/vcat_ddc_shift.sdc \
                                     flow/scripts/handoff_sdc.tcl $(FLOW_SIGNED)/vcat_ddc.odb
	$(call handoff_sdc,shift)

# Timing models and abstract
$(HANDOFF_DIR)/vcat_ddc_slow.lib $(HANDOFF_DIR)/vcat_ddc.lef: $(FLOW_SIGNED)/vcat_ddc.odb $(HANDOFF_DIR)/vcat_ddc_slow.spef \
                                                              flow/scripts/handoff_view.tcl
	@mkdir -p $(HANDOFF_DIR) $(FLOW_LOGS)
	HANDOFF_CORNER=slow $(OPENROAD) -log $(FLOW_LOGS)/8_handoff_slow.log flow/scripts/handoff_view.tcl

$(HANDOFF_DIR)/vcat_ddc_fast.lib: $(FLOW_SIGNED)/vcat_ddc.odb $(HANDOFF_DIR)/vcat_ddc_fast.spef flow/scripts/handoff_view.tcl
	@mkdir -p $(HANDOFF_DIR) $(FLOW_LOGS)
	HANDOFF_CORNER=fast $(OPENROAD) -log $(FLOW_LOGS)/8_handoff_fast.log flow/scripts/handoff_view.tcl

# Shift models, one session each, from the shift constraints
$(HANDOFF_DIR)/vcat_ddc_shift_%.lib: $(FLOW_SIGNED)/vcat_ddc.odb $(HANDOFF_DIR)/vcat_ddc_%.spef $(SHIFT_SDC_FILE) \
                                     flow/scripts/handoff_view.tcl
	@mkdir -p $(HANDOFF_DIR) $(FLOW_LOGS)
	HANDOFF_MODE=shift HANDOFF_CORNER=$* $(OPENROAD) -log $(FLOW_LOGS)/8_handoff_shift_$*.log flow/scripts/handoff_view.tcl

handoff: $(HANDOFF_VIEWS)

# ---------------------------------------------------------------
# Hand-off timing against sign-off
# ---------------------------------------------------------------

# A plain OpenSTA session on the hand-off views alone must give the figures
# that sign-off reported for the same layout, within HANDOFF_TOLERANCE_PS.
# SIGNOFF_TIMING is the timing folder of that sign-off run.
SIGNOFF_TIMING     ?= build/signoff/vcat_ddc/timing
HANDOFF_CHECK_DIR  ?= $(HANDOFF_DIR)/check
HANDOFF_TOLERANCE_PS = 5
HANDOFF_STA         = sta -no_init -no_splash -exit -threads 1
HANDOFF_LIBS_slow   = $(SLOW_LIB_FILES)
HANDOFF_LIBS_fast   = $(FAST_LIB_FILES)
HANDOFF_LIBS_typ    = $(TYP_LIB_FILES)
HANDOFF_CHECKS      = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))

.PHONY: handoff-check $(addprefix handoff-check-,$(HANDOFF_CHECKS))

# A session that stops early leaves no table, which the summary counts as
# a failure, so the sessions themselves never stop make
define handoff_check
handoff-check-$(1)_$(2): $(HANDOFF_DIR)/vcat_ddc.v $(HANDOFF_DIR)/vcat_ddc_$(2).spef $(HANDOFF_DIR)/vcat_ddc_$(1)_$(2).sdc \
                         scripts/handoff/check_timing.tcl
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@rm -f $(HANDOFF_CHECK_DIR)/$(1)_$(2).tsv
	-@CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_LIBERTY="$(HANDOFF_LIBS_$(2))" CHECK_NETLIST=$(HANDOFF_DIR)/vcat_ddc.v \
	  CHECK_SPEF=$(HANDOFF_DIR)/vcat_ddc_$(2).spef CHECK_SDC=$(HANDOFF_DIR)/vcat_ddc_$(1)_$(2).sdc \
	  CHECK_SIGNOFF=$(abspath $(SIGNOFF_TIMING))/$(1) CHECK_TOLERANCE_PS=$(HANDOFF_TOLERANCE_PS) \
	  CHECK_TABLE=$(HANDOFF_CHECK_DIR)/$(1)_$(2).tsv \
	  $(HANDOFF_STA) scripts/handoff/check_timing.tcl > $(HANDOFF_CHECK_DIR)/$(1)_$(2).log 2>&1
endef

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_check,$(mode),$(corner)))))

handoff-check: $(addprefix handoff-check-,$(HANDOFF_CHECKS))
	@status=0; \
	  printf '%-6s %-5s %-15s %10s %10s %8s  %s\n' mode corner figure hand-off sign-off "diff ps" verdict; \
	  for check in $(HANDOFF_CHECKS); do \
	    table=$(HANDOFF_CHECK_DIR)/$$check.tsv; \
	    if test "$$(cat $$table 2>/dev/null | grep -c .)" -ne 4; then \
	      echo "$$check: no figures, see $(HANDOFF_CHECK_DIR)/$$check.log"; status=1; continue; \
	    fi; \
	    awk -F'\t' '{ printf "%-6s %-5s %-15s %10s %10s %8s  %s\n", $$1, $$2, $$3, $$4, $$5, $$6, $$7 }' $$table; \
	    awk -F'\t' '$$7 != "ok" { exit 1 }' $$table || status=1; \
	  done; \
	  test $$status -eq 0 && echo "HANDOFF TIMING PASS" || { echo "HANDOFF TIMING FAIL"; exit 1; }

# Drivers without parasitics on the hand-off views, by kind. Only a driver
# without a load may lack them, since it has no wire.
.PHONY: handoff-parasitics $(addprefix handoff-parasitics-,$(HANDOFF_CORNERS))

define handoff_parasitics
handoff-parasitics-$(1): $(HANDOFF_DIR)/vcat_ddc.v $(HANDOFF_DIR)/vcat_ddc_$(1).spef $(HANDOFF_DIR)/vcat_ddc_func_$(1).sdc \
                         scripts/handoff/count_parasitics.tcl
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@CHECK_LIBERTY="$(HANDOFF_LIBS_$(1))" CHECK_NETLIST=$(HANDOFF_DIR)/vcat_ddc.v \
	  CHECK_SPEF=$(HANDOFF_DIR)/vcat_ddc_$(1).spef CHECK_SDC=$(HANDOFF_DIR)/vcat_ddc_func_$(1).sdc \
	  $(HANDOFF_STA) scripts/handoff/count_parasitics.tcl > $(HANDOFF_CHECK_DIR)/parasitics_$(1).log 2>&1; \
	  status=$$$$?; cat $(HANDOFF_CHECK_DIR)/parasitics_$(1).log; exit $$$$status
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_parasitics,$(corner))))

handoff-parasitics: $(addprefix handoff-parasitics-,$(HANDOFF_CORNERS))


# ---------------------------------------------------------------
# ECO on the routed database
# ---------------------------------------------------------------

# Electrical limits, setup and hold left after routing are repaired on
# the routed database, first against the parasitics that the final stage
# extracted, then against those of the first round's routing. The stage
# writes its own views, which FLOW_SIGNED names below.
export ECO_SPEF ?= $(FLOW_RESULTS)/6_final.spef

# Each round, and each closing check, moves the clock pins of port
# registers later than ECO_PORT_LIMIT (ns) after the clock's mean arrival
# to earlier nets within ECO_PORT_REACH (um), and delays those earlier
# than ECO_PORT_EARLY (ns) before it. Closing checks on the last
# routing repair while setup or hold is under its margin (ns), at most
# ECO_CLOSE_ROUNDS times. Kept here rather than in the flow configuration,
# which synthesis reads.
export ECO_PORT_LIMIT   ?= 0.3
export ECO_PORT_EARLY   ?= 0.4
export ECO_PORT_REACH   ?= 400
export ECO_CLOSE_ROUNDS ?= 2
export ECO_CLOSE_SETUP  ?= 0.01
export ECO_CLOSE_HOLD   ?= 0.01

# Register clock pins slower than ECO_CLOCK_SLEW (ns) at the slow corner
# get a buf_4 beside them, shared within ECO_CLOCK_SLEW_REACH (um). 0.17
# ns at the slow corner was about 0.12 to 0.13 ns at typical on run 36's
# final database, against sign-off's 150 ps there.
export ECO_CLOCK_SLEW       ?= 0.17
export ECO_CLOCK_SLEW_REACH ?= 60

# The ECO stage's two sessions (ECO_PART in eco.tcl): repair rounds and
# electrical checks, then the closing checks and the views
$(FLOW_RESULTS)/7_eco_closing.odb: export ECO_PART = repair
$(FLOW_RESULTS)/7_eco_closing.odb: $(FLOW_FINAL)/vcat_ddc.odb flow/scripts/eco.tcl flow/scripts/eco_extract.tcl $(STAGE_COMMON)
	$(call stage,7_eco_repair,eco)

$(FLOW_ECO)/vcat_ddc.odb: export ECO_PART = close
$(FLOW_ECO)/vcat_ddc.odb: $(FLOW_RESULTS)/7_eco_closing.odb flow/scripts/eco.tcl flow/scripts/eco_extract.tcl $(STAGE_COMMON)
	$(call stage,7_eco,eco)

$(FLOW_ECO)/vcat_ddc.gds: $(FLOW_ECO)/vcat_ddc.odb
	$(call stream,$(FLOW_ECO),7_gds)

eco: $(FLOW_ECO)/vcat_ddc.gds

# ---------------------------------------------------------------
# Layout picture
# ---------------------------------------------------------------

PICTURE_STAGE ?= 3_2_detail_place
PICTURE_DEF    = $(FLOW_OBJECTS)/picture_$(PICTURE_STAGE).def

# OpenROAD's own image writer fails without a display here, so KLayout
# draws the picture from a DEF of the stage
picture: flow/scripts/picture.tcl flow/scripts/picture.py
	@mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS) $(FLOW_OBJECTS)
	PICTURE_STAGE=$(PICTURE_STAGE) PICTURE_DEF=$(PICTURE_DEF) \
	  $(OPENROAD) -log $(FLOW_LOGS)/picture.log flow/scripts/picture.tcl
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/sg13g2.lyt --output $(FLOW_OBJECTS)/picture.lyt \
	  --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS) \
	  --reference-dir $(FLOW_OBJECTS) --map-files $(PLATFORM_DIR)/sg13g2.map
	klayout -zz -rd tech_file=$(FLOW_OBJECTS)/picture.lyt -rd in_def=$$(realpath $(PICTURE_DEF)) \
	  -rd out_png=$(FLOW_REPORTS)/vcat_ddc_$(PICTURE_STAGE).png -rd width=900 -rd height=615 \
	  -r flow/scripts/picture.py

# ---------------------------------------------------------------
# Flow checks in CI
# ---------------------------------------------------------------

# Fails on an unconstrained endpoint, a constraint that matches nothing,
# an illegal macro or an unconnected supply at global placement, then
# holds the legalized placement and the settings to the floorplan and scan
# targets.
flow-ci: $(FLOW_RESULTS)/3_2_detail_place.odb
	$(call stage,flow_checks_func,flow_checks)
	SDC_FILE=$(CURDIR)/flow/constraints/vcat_ddc_shift.sdc \
	  $(OPENROAD) -log $(FLOW_LOGS)/flow_checks_shift.log flow/scripts/flow_checks.tcl
	CHECK_FLOORPLAN_DB=$(FLOW_RESULTS)/2_2_floorplan.odb CHECK_DB=$(FLOW_RESULTS)/3_2_detail_place.odb \
	  CHECK_SETTINGS=flow/config.mk \
	  $(OPENROAD) -log $(FLOW_LOGS)/check_floorplan.log scripts/check_floorplan.tcl

# ---------------------------------------------------------------
# Clock tree reports
# ---------------------------------------------------------------

# Insertion delay by clock, corner and branch, port register skew, clock
# cells and clock power by branch: of the tree with placement parasitics,
# and of the signed database with its extraction
define clock_report
	@mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)
	CLOCK_REPORT_DB=$(1) CLOCK_REPORT_SPEF=$(2) CLOCK_REPORT_FILE=$(FLOW_REPORTS)/$(3).rpt \
	  $(OPENROAD) -log $(FLOW_LOGS)/$(3).log flow/scripts/report_clock_tree.tcl
endef

.PHONY: clock-report clock-report-signed clock-picture

clock-report: $(FLOW_RESULTS)/4_cts.odb
	$(call clock_report,$(FLOW_RESULTS)/4_cts.odb,,4_clock_tree)

clock-report-signed: $(FLOW_SIGNED)/vcat_ddc.odb
	$(call clock_report,$(FLOW_SIGNED)/vcat_ddc.odb,$(FLOW_SIGNED_SPEF),7_clock_tree)

# Routed clock wire by layer, and the share that crosses the macros
clock-layers: $(FLOW_SIGNED)/vcat_ddc.odb flow/scripts/clock_layers.py
	@mkdir -p $(FLOW_REPORTS)
	python3 flow/scripts/clock_layers.py $(FLOW_SIGNED)/vcat_ddc.def $(ADDITIONAL_LEFS) > $(FLOW_REPORTS)/7_clock_layers.rpt; \
	  status=$$?; cat $(FLOW_REPORTS)/7_clock_layers.rpt; exit $$status

# Hold repair cells in the input cones of the ports named INPUT_PREFIX*
INPUT_PREFIX ?= ahb_
.PHONY: input-hold-cells
input-hold-cells: $(FLOW_SIGNED)/vcat_ddc.odb flow/scripts/input_hold_cells.py
	python3 flow/scripts/input_hold_cells.py $(FLOW_SIGNED)/vcat_ddc.v $(INPUT_PREFIX)

# Picture of the signed database's clock nets, driver to load
clock-picture: $(FLOW_SIGNED)/vcat_ddc.odb flow/scripts/clock_picture.tcl flow/scripts/clock_picture.py
	@mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS) $(FLOW_OBJECTS)
	CLOCK_PICTURE_DB=$(FLOW_SIGNED)/vcat_ddc.odb CLOCK_PICTURE_EDGES=$(FLOW_OBJECTS)/clock_edges.txt \
	  $(OPENROAD) -log $(FLOW_LOGS)/clock_picture.log flow/scripts/clock_picture.tcl
	python3 flow/scripts/clock_picture.py $(FLOW_OBJECTS)/clock_edges.txt $(FLOW_REPORTS)/vcat_ddc_clock_tree.png
